=============================================
Release 1.1
=============================================

Release 1.1 rests on ``make signoff`` in a clean clone of commit e225712,
with an empty build folder, which built the partition (P20) and the top
(T20). The top's clock ECO ends in a pad-only round (run record "Clock
skew and the pad-only round"). Every other build input is release 1.0's.

The first invocation built both levels and passed the partition's sign-off
run. The kernel then stopped the top's sign-off run for lack of memory,
while the run that was to record T20's figures and the release runs of
both levels shared the machine::

    PASS  build_pca_channel            1526 s  make LEVEL=pca_channel VIEW_SOURCE=6_final final views layout-views
    PASS  build_cunene_pca             6891 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final final
    PASS  signoff_pca_channel           526 s  signoff run signoff/pca_channel.toml --out build/signoff/pca_channel
    flow/scripts/signoff.sh: line 18: 24464 Killed                  "$@" > "$logs/$name.log" 2>&1
    FAIL  signoff_cunene_pca           1486 s  signoff run signoff/cunene_pca.toml --out build/signoff/cunene_pca

That invocation was stopped there, and ``make signoff`` was run again in
the same clone and build folder, after the release runs had ended. It found every stage up to date and passed every
step::

    PASS  build_pca_channel               1 s  make LEVEL=pca_channel VIEW_SOURCE=6_final final views layout-views
    PASS  build_cunene_pca                2 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final final
    PASS  signoff_pca_channel           538 s  signoff run signoff/pca_channel.toml --out build/signoff/pca_channel
    PASS  signoff_cunene_pca           2825 s  signoff run signoff/cunene_pca.toml --out build/signoff/cunene_pca
    PASS  antenna_cunene_pca           1436 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-antenna-strict
    PASS  flat_ir                       551 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-ir
    PASS  handoff                       224 s  make VIEW_SOURCE=6_final handoff-all
    PASS  flat_timing                   239 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-timing
    PASS  clock_tree                      0 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-clock-tree
    PASS  fourstate                      19 s  make fourstate

The ten steps not shown (electromigration, TM2.bR, trunk rule, targets and
scan shift of each level) passed as well, 20 of 20 in 1 h 48 min. The
sign-off command's verdicts were::

    SIGNOFF PASS pca_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cunene_pca: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both record checks passed against the figures of P18 and T18 in
``runs/signoff.csv``. In a clone the lock check finds no locked folder to
compare and reports N/A.

1. Builds
=========

P20's final database, DEF, netlist, abstract and slow Liberty are the same
files as P19's byte for byte. T20's database is the same as T18's up to
its routed database and through the ECO's second round, and its final
database, DEF and netlist are the same as T19's, the trial of the
pad-only round on T18's second-round database.

The table below sets T20 against T18.

=====================================  ==================  ==================
Figure                                 T18                 T20
=====================================  ==================  ==================
setup / hold, worst corner (ns)        +0.251 / +0.080     +0.251 / +0.080
power, peak workload (mW)              183.92              183.97
wire length (m)                        4.204               4.204
cell area (um2)                        1,231,132           1,231,998
clk_core skew / insertion, slow (ns)   0.759 / 2.982       0.726 / 2.982
clk_link skew / insertion, slow (ns)   0.641 / 2.213       0.641 / 2.213
reset recovery / removal, worst (ns)   1.748 / 0.333       1.751 / 0.333
top's own IR, VDD / VSS (mV)           5.18 / 4.79         5.19 / 4.79
flat IR, VDD / VSS (mV)                20.64 / 20.11       20.64 / 20.11
electromigration, top, Metal1          0.407 mA/um         0.407 mA/um
strict antenna deck, worst ratio       205.0               205.0
=====================================  ==================  ==================

2. Release and record runs
==========================

``signoff run --release`` was run on both levels on this build, from a
clean clone of e225712 with its build folder linked to the build of the
``make signoff``::

    SIGNOFF PASS pca_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cunene_pca: 30 passed; not applicable: lock, frozen, rebuilt, faults

T20's figures were recorded in ``runs/signoff.csv`` by a whole run of
their own with ``--record`` on this build, which ran the kit's extra DRC
rules as well::

    SIGNOFF PASS cunene_pca: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The first run that was to record them was stopped for memory with the
first invocation's sign-off run. P20's figures equal P19's and P18's,
which stay in the file.

3. Not checked
==============

The release runs leave out the kit's
extra DRC rules and density for a design of over 10,000 cells; the top's
extra rules passed in the ``make signoff`` run, and density was not
checked. The SRAMs were not checked inside. The mutant survivors are the
ones listed with their reasons in run record "Bench and mutants, a32d043".
