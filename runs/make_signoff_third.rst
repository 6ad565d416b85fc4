=======================================
Repeatable builds and the third rebuild
=======================================

``make signoff`` was run from a clean clone of commit 4f4c8f6, whose build
inputs are those of runs P14 and T13. It rebuilt the partition (run P15)
and the top (run T14). The partition's sign-off run failed only its record
check:

::

    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.02673, recorded as 0.1897 (within 0.15)
    SIGNOFF FAIL pca_channel (not signed off): 27 passed; failed: record

The same commit had given a slack 0.163 ns better in P14, so the build did
not repeat itself.

Cause
=====

Synthesis and placement logs of P14 and P15 are the same line for line, and
so are the cells and their places in the placed databases. The nets are
not: the placer's fanout repair connects the loads of some nets in another
order from one run to the next.

::

    < - net5344 ( fanout5348 A ) ( fanout5347 A ) ( u_correct.s2_gain\[8\]_reg SCE ) ...
    > - net5344 ( fanout5347 A ) ( fanout5348 A ) ( u_correct.s2_gain\[8\]_reg SCE ) ...

The channel repeaters of the clock-tree stage then take their names in
another order, global routing parts from there, and the ECO closes on other
paths. The order follows the objects' memory addresses. The placement stage
was run on one placed-to-be database in four ways, at four threads each:

======================================================  =====================
Placement runs compared                                 Placed databases
======================================================  =====================
twice, same checkout and environment                    differ (350 lines)
twice, address randomization off                        identical
address randomization off, other folder and variables   differ (358 lines)
address randomization off, fixed variables, two paths   identical
======================================================  =====================

The heap layout follows the size of the environment too, so a checkout at
another path or a shell with other variables moves it.

Fix
===

Every stage that writes a database now runs through
``flow/scripts/fixed_env.sh`` (commit 0a5c18f), which turns address
randomization off and passes only the flow's own variables, whose values
are the same in every checkout. The thread counts stay fixed, at 4 and 8
for routing. The script is an input of every stage's stamp.

``make signoff`` was started again from a clean clone of 0a5c18f (runs P16
and T15), and T14's sign-off run was stopped to leave it the cores. While it
ran, the partition was built a second time from another clone at another
path, under another load. The two builds are the same: every stage log
apart from its times, the final database (written as DEF), the netlist, the
abstract and the three Liberty views.

Results
=======

The figures below are the sign-off command's whole runs where a verdict is
given, and the flow's own after the ECO for T14.

=====================================  ==================  ==================  ==================  ==================
Figure                                 P15                 P16                 T14                 T15
=====================================  ==================  ==================  ==================  ==================
sign-off verdict                       FAIL (record)       PASS                not run             PASS
setup / hold, worst corner (ns)        +0.027 / +0.022     +0.121 / +0.021     +0.263 / +0.076     +0.190 / +0.074
clk_core insertion / skew (ns)         n/a                 n/a                 not run             2.928 / 0.790
clk_link insertion / skew (ns)         n/a                 n/a                 not run             2.137 / 0.481
power at peak workload (mW)            42.36               42.35               not run             184.81
mutants, all / control                 29 / 18 of 30 / 20  29 / 19 of 30 / 20  not run             27 / 19 of 30 / 20
=====================================  ==================  ==================  ==================  ==================

P16's run was made with ``--record`` at commit 3af902b, whose bench holds
the late-tail case of run record "Bench and mutants, a32d043", so its
mutant figures count that case. T15's flat timing passes in both modes at
both corners (setup +0.190 ns, hold +0.021 ns), and its clock-tree check
passes with clk_core skew at 0.790 ns against 0.8 ns.

``make signoff`` from 0a5c18f
=============================

The summary of the run from the clean clone is below (3 h 36 min, with
T14's build and the partition's second build sharing the machine for the
first hour).

::

    PASS  build_pca_channel            1766 s
    PASS  build_cunene_pca             6176 s
    FAIL  signoff_pca_channel           617 s
    FAIL  signoff_cunene_pca           2922 s
    PASS  handoff_pca_channel            21 s
    PASS  handoff_cunene_pca            186 s
    PASS  em_pca_channel                 72 s
    ...
    PASS  flat_timing                   208 s
    PASS  clock_tree                      0 s
    PASS  flat_ir                       561 s
    PASS  fourstate                      25 s

The partition failed its record check alone, since the file still held
P14's figures, and the top failed its level check alone, on that partition
report. The top's own record check passed against T13's figures:

::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 5096, recorded as 5092 (within 0.02)
    SIGNOFF FAIL pca_channel (not signed off): 27 passed; failed: record
    FAIL  levels       0 of 1 items passed, 0 s
            fail pca_channel: build/signoff/pca_channel/report.json says FAIL
    SIGNOFF FAIL cunene_pca (not signed off): 29 passed; failed: levels

Every project check passed: electromigration at 0.220 mA/um on the
partition's Metal1 and 0.370 mA/um on the top's (against 0.600), TM2.bR at
5.000 um, the trunk rule, the target checks (utilization 50.4% and 52.5%),
scan shift through every chain of both levels, flat timing, the clock tree,
flat IR (8.41 mV on VDD and 8.45 mV on VSS at 230.92 mW, against 24 mV) and
the four-state simulation.

The sign-off runs of P16 and T15 with ``--record`` were made at commit
3af902b in a checkout whose level folders point at this run's build, so its
own steps were left alone. Their figures replace P14's and T13's in
``signoff.csv`` (commit 822090c). A ``make signoff`` from a clean checkout
that repeats P16 and T15 has not been run, so the design is not signed off
yet. With the figures recorded, the partition's record check passes on P16,
and the level check follows it.
