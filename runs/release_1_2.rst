=============================================
Release 1.2
=============================================

Release 1.2 rests on ``make signoff`` in a clean clone of commit 00d71ec,
with an empty build folder and no other sign-off run on the machine, which
built the partition (P22) and the top (T32). It started at 05:41 and
passed every step in 3 h 31 min::

    PASS  build_pca_channel            1481 s  make LEVEL=pca_channel VIEW_SOURCE=6_final final views layout-views
    PASS  build_cunene_pca             5683 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final final
    PASS  signoff_pca_channel           564 s  signoff run signoff/pca_channel.toml --out build/signoff/pca_channel
    PASS  signoff_cunene_pca           2156 s  signoff run signoff/cunene_pca.toml --out build/signoff/cunene_pca
    PASS  em_cunene_pca                 222 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-em
    PASS  antenna_cunene_pca            970 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-antenna-strict
    PASS  flat_ir                       459 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-ir
    PASS  handoff                       158 s  make VIEW_SOURCE=6_final handoff-all
    PASS  capture_cunene_pca            326 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final capture-sim
    PASS  flat_timing                   359 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-timing
    PASS  clock_tree                      0 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-clock-tree

The eleven steps not shown (electromigration of the partition, TM2.bR,
trunk rule, targets and scan shift of each level, the partition's capture
simulation and the four-state simulation) passed as well, 22 of 22. The
sign-off command's verdicts were::

    SIGNOFF PASS pca_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cunene_pca: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both record checks passed against the figures of P21 and T31 in
``runs/signoff.csv``. The RTL is frozen at commit 191975f, the last
commit that changed ``rtl/``. Later commits change only documents and
``runs/signoff.csv``, and the test command (``.ci/run`` with an empty
home folder) passed from a clean clone of commit 2f67e36 in 6 min 58 s.

1. Builds
=========

P22's final database, DEF and netlist are P21's byte for byte, and its
abstract and Liberty views as well. T32's synthesis, floorplan, grid,
placement, clock tree and routed database are T31's byte for byte. The two
builds differ from the clock ECO on, where commit da82e03 gives far pins a
twin of their leaf buffer and pads the last round to 0.70 ns (run record
"Clock ECO for the result store").

The table below sets T32 against T31.

=====================================  ==================  ==================
Figure                                 T31                 T32
=====================================  ==================  ==================
setup / hold, worst corner (ns)        +0.662 / +0.056     +0.571 / +0.079
flat setup / hold, die (ns)            +0.316 / +0.024     +0.316 / +0.024
power, peak workload (mW)              182.57              182.78
wire length (m)                        3.469               3.468
cell area (um2)                        1,020,012           1,029,082
clock ECO delay / repeater / twin      550 / 139 / 2       236 / 45 / 122
clk_core skew / insertion, slow (ns)   0.743 / 2.988       0.715 / 2.925
clk_core skew, fast (ns)               0.373               0.362
clk_link skew / insertion, slow (ns)   0.313 / 1.236       0.313 / 1.236
clock slew at clock pins, typ (ps)     122.9               128.1
top's own IR, VDD / VSS (mV)           5.11 / 4.35         5.11 / 4.35
flat IR, VDD / VSS (mV)                20.20 / 17.80       20.20 / 17.80
electromigration, top, Metal1          0.650 mA/um (old)   0.425 mA/um
strict antenna deck, worst ratio       199.3               199.3
=====================================  ==================  ==================

The top's worst Metal1 segment is now the top row's VSS rail at
(1834.52, 1784.16), 0.44 um wide, beside ``clock_trunk_root``, at 71% of
the bar. T31's figure was taken before the check's change for cell pin
fingers (run record "Electromigration at a cell's supply pin").

2. Release and record runs
==========================

``signoff run --release`` was run on both levels on this build, from a
clean clone of 00d71ec with its build folder linked to the build of the
``make signoff``, after the ``make signoff`` had ended::

    SIGNOFF PASS pca_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cunene_pca: 30 passed; not applicable: lock, frozen, rebuilt, faults

T32's figures were recorded in ``runs/signoff.csv`` by a whole run of
their own with ``--record`` on this build, in the clone of the ``make
signoff``, which ran the kit's extra DRC rules as well::

    SIGNOFF PASS cunene_pca: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

P22's figures equal P21's, which stay in the file.

3. Not checked
==============

The release runs leave out the kit's extra DRC rules and density for a
design of over 10,000 cells. The SRAMs were not checked inside. The
minimum clock tree arc of the top's slow Liberty view on ``clk_core``
is 0.967 ns on the rising edge, against an earliest register or SRAM clock
pin of 2.211 ns in the flat sessions, and the sink that gives it was not
traced. The mutant survivors are mutant 96 of the top (run record "Merge
area and the result store") and the ones listed in run record "Bench and
mutants, a32d043".
