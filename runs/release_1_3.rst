=============
Release 1.3
=============

Release 1.3 rests on ``make signoff`` of commit 9fbbd85 in a clean clone
with an empty build folder and nothing else on the machine, in a folder
beside the locked limits, so that the sign-off command's lock check ran.
It built the partition (P27) and the top (T37), started at 23:51 and
passed every step, 23 of 23, in 3 h 24 min::

    PASS  build_pca_channel            1509 s  make LEVEL=pca_channel VIEW_SOURCE=6_final final views layout-views
    PASS  build_cunene_pca             4920 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final final
    PASS  signoff_pca_channel           632 s  signoff run signoff/pca_channel.toml --out build/signoff/pca_channel
    PASS  signoff_cunene_pca           2208 s  signoff run signoff/cunene_pca.toml --out build/signoff/cunene_pca
    PASS  em_cunene_pca                 244 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-em
    PASS  antenna_cunene_pca            915 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-antenna-strict
    PASS  flat_ir                       474 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-ir
    PASS  handoff                       285 s  make VIEW_SOURCE=6_final handoff-all
    PASS  flat_timing                   354 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-timing
    PASS  clock_tree                     57 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-clock-tree
    PASS  line_close                     12 s  make check-line-close

The twelve steps not shown (electromigration of the partition, TM2.bR,
trunk rule, targets and scan shift of each level, capture simulation of
each level and the four-state simulation) passed as well. The sign-off
command's verdicts were::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  clocks       16 of 16 items passed, 509 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cunene_pca: 31 passed; not applicable: frozen, rebuilt, faults

Both record checks passed against the figures of P25 and T35 in
``runs/signoff.csv``. The commits after 9fbbd85 change only documents,
pictures and ``runs/signoff.csv``.


1. Builds
=========

P27 gives P25's sign-off figures to the last digit (setup +0.39942 ns,
hold +0.036168 ns, 42.047 mW, 1,110,231 um of wire). T37's flow repeats
T34's up to the routed database by its logs and reports, and its third
clock round gave the twin that T35 gave::

    [INFO FLW-0133] twin     u_merge.entry\[2050\]_reg/CLK u_merge.entry\[2051\]_reg/CLK on clknet_4_7__leaf_u_merge.g_file\[2\].g_chan\[0\].g_group\[5\].entry_clk at 1142,1476: latest 2.533 to 2.533 ns

T37's sign-off figures are T35's (setup +1.22943 ns, hold +0.075228 ns,
182.32 mW, clock slew 126.6 ps at typical).

An earlier ``make signoff`` of the same commit in the same folder, runs
P26 and T36, stopped when its machine was shut down during the top's
sign-off run, after the partition's sign-off run had passed with the lock
check. Its build folder was lost with the machine. In that build P26's
placed and final databases, netlist and views were P25's byte for byte,
and T36's databases were T34's byte for byte through routing, compared by
checksum.

That comparison also explained why P24 and P25, built from the same
inputs, differ. Their placements hold the same instances at the same
locations, but the databases list instances and nets in another order, so
the clock tree stage visits the clock nets in another order from there on.
The probable cause is an order by memory address in the tools. The stages
run with address randomization off, so such an order follows the build
folder's path. Clones at the same path repeated the build in every
comparison made here (P26 against P25 and T36 against T34 by checksum,
P27 and T37 by their figures),
and a build in another folder need not. P27 and T37 were built on a new
machine at the path of P25 and T34.


2. Reset targets
================

The partition's reset targets are met in P27's sign-off run and in the
flat timing of the die, as the table below shows.

==========================================  ==============  ==========  ==========
Figure                                      Target          P22         P27
==========================================  ==============  ==========  ==========
``rst_core_n`` to latest reset pin, slow    1.5 ns at most  3.169 ns    1.270 ns
recovery slack, slow                        +1.0 ns         +0.134 ns   +2.118 ns
worst setup slack (functional), slow        +0.316 ns       +0.316 ns   +0.399 ns
hold slack, fast                            +0.024 ns       +0.024 ns   +0.036 ns
removal slack, fast / slow                  +0.024 ns       +0.163 /    +0.228 /
                                                            +0.604 ns   +0.586 ns
flat timing, recovery in u_chan0 to 3,                      +2.055 /    +4.071 /
slow / removal, fast                                        +0.514 ns   +0.650 ns
flat timing, setup / hold                   0 ns            +0.316 /    +0.399 /
                                                            +0.024 ns   +0.036 ns
==========================================  ==============  ==========  ==========

The flow's final report of P27 gives the reset path below, from the pin
through the root, a wire repeater, the band buffer, two branches and a
leaf::

    3.500    5.193 ^ input external delay
    0.024    5.218 ^ rst_core_n (in)
    0.123    5.341 ^ reset_1_root5322/X (sg13g2_buf_16)
    ...
    0.006    6.463 ^ u_detect.g_bank[0].bank[10]_reg/RESET_B (sg13g2_sdfrbpq_1)

The port's 3.5 ns budget is unchanged.


3. Against release 1.2
======================

The table below sets release 1.3 against release 1.2. Power, IR drop and
electromigration are estimates at the typical corner.

=============================================  ======================  ======================
Figure                                         release 1.2 (P22, T32)  release 1.3 (P27, T37)
=============================================  ======================  ======================
partition recovery slack, slow                 +0.134 ns               +2.118 ns
partition removal slack, fast / slow           +0.163 / +0.604 ns      +0.228 / +0.586 ns
partition setup / hold, worst corner           +0.134 / +0.024 ns      +0.399 / +0.036 ns
top setup / hold, worst corner                 +0.571 / +0.079 ns      +1.229 / +0.075 ns
flat setup / hold, die                         +0.316 / +0.024 ns      +0.399 / +0.036 ns
view clock arcs against the database           35 of 36 within 5%;     36 of 36 within
                                               top slow ``clk_core``   0.001 ns
                                               min rise 0.967 against
                                               2.262 ns
clk_core skew, slow / typ / fast               0.715 / 0.493 /         0.714 / 0.498 /
                                               0.362 ns                0.378 ns
clk_core insertion, slow / typ / fast          2.925 / 1.880 /         2.917 / 1.872 /
                                               1.297 ns                1.305 ns
clk_link skew / insertion, slow                0.313 / 1.236 ns        0.323 / 1.213 ns
clock slew at clock pins, typical              128.1 ps                126.6 ps
peak power, top / partition                    182.78 / 42.02 mW       182.32 / 42.05 mW
flat IR drop, VDD / VSS                        20.20 / 17.80 mV        20.32 / 17.91 mV
electromigration, top Metal1                   0.425 mA/um (71%)       0.486 mA/um (81%)
electromigration, partition Metal1             0.145 mA/um (24%)       0.147 mA/um (24%)
strict antenna deck, worst ratio               199.3                   203.9
top standard-cell area, placed                 782,507 um2             784,518 um2
=============================================  ======================  ======================

Release 1.2's arc figures are the hand-off check's on its set (run record
"Clock tree arcs of the timing views"). The top's worst Metal1 segment is
the top row's VSS rail at (1820.60, 1784.16), 14 um west of release 1.2's,
and the cause of its rise was not traced. The strict antenna deck's worst
gates are the gain SRAM's ``A_DIN[22]`` input of every partition, at 203.9
on one Metal3 net, inside the 220 that may stand with a written reason. The
kit's own deck, in the partition's sign-off run, passes them.


4. Release and record runs
==========================

``signoff run --release`` was run on both levels of this build in the clone
of the ``make signoff``, after the ``make signoff`` had ended, and passed
with the lock check run::

    SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cunene_pca: 31 passed; not applicable: frozen, rebuilt, faults

The partition's figures were recorded in ``runs/signoff.csv`` by a whole
run with ``--record`` on the same build, beside the release runs::

    SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It changed the partition's cell area (345,230 to 348,699 um2), power
(42.019 to 42.047 mW) and wire length (1.105 to 1.110 m), which P25's
record run, limited to the timing checks, had left at P21's values.

The top's record run was started at the same time with every check but
DRC, to save memory. Four sign-off runs and a test command run on the
machine at once held all 47 GB, and the kernel stopped the top's record run
after its antenna check. It was run again with the same checks, with only
the test command beside it::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL cunene_pca (not signed off): 29 passed; not applicable: record; not run: frozen, drc, rebuilt, faults

Its figures equal T35's, so the top's lines of ``runs/signoff.csv`` are
unchanged.

DRC was left out of the top's record run because it holds about 17 GB, and
the top's release run passed it on the same database.


5. Not checked
==============

The release runs leave out the kit's extra DRC rules and density for a
design of over 10,000 cells. The SRAMs were not checked inside. The mutant
survivors are mutant 96 of the top (run record "Merge area and the result
store") and the ones listed in run record "Bench and mutants, a32d043".
