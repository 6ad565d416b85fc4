=============================================
Release 1.0
=============================================

Release 1.0 rests on ``make signoff`` from a clean clone of commit b5fdee6,
with an empty build folder, which built the partition (P19) and the top
(T18) and passed every step::

    PASS  build_pca_channel            1372 s  make LEVEL=pca_channel VIEW_SOURCE=6_final final views layout-views
    PASS  build_cunene_pca             5431 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final final
    PASS  signoff_pca_channel           545 s  signoff run signoff/pca_channel.toml --out build/signoff/pca_channel
    PASS  signoff_cunene_pca           2766 s  signoff run signoff/cunene_pca.toml --out build/signoff/cunene_pca
    PASS  antenna_cunene_pca           1150 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-antenna-strict
    PASS  flat_ir                       608 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-ir
    PASS  handoff                       307 s  make VIEW_SOURCE=6_final handoff-all
    PASS  flat_timing                   389 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-timing
    PASS  clock_tree                      0 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-clock-tree
    PASS  fourstate                      19 s  make fourstate

The ten steps not shown (electromigration, TM2.bR, trunk rule, targets and
scan shift of each level) passed as well, 20 of 20 in 3 h 39 min. The
sign-off command's verdicts were::

    SIGNOFF PASS pca_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cunene_pca: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both record checks passed against the figures of P18 and T17 in
``runs/signoff.csv``. In a clone the lock check finds no locked folder to
compare and reports N/A.

1. Builds
=========

P19's final database, DEF, netlist, abstract and slow Liberty are the same
files as P18's byte for byte, so clean clones have now built this
partition alike three times. T18 differs from T17 only by the grid stage's
TopMetal1 pairs, 3 um apart instead of 4 um, which keep the VSS strap of
every channel and of the west band (run record "Flat IR at the sign-off
power").

The table below sets T18 against T17.

=====================================  ==================  ==================
Figure                                 T17                 T18
=====================================  ==================  ==================
setup / hold, worst corner (ns)        +0.247 / +0.069     +0.251 / +0.080
power, peak workload (mW)              183.83              183.92
wire length (m)                        4.198               4.204
cell area (um2)                        1,225,830           1,231,132
clk_core skew / insertion, slow (ns)   0.694 / 2.886       0.759 / 2.982
clk_link skew / insertion, slow (ns)   0.637 / 2.193       0.641 / 2.213
reset recovery / removal, worst (ns)   1.622 / 0.277       1.748 / 0.333
top's own IR, VDD / VSS (mV)           5.18 / 6.56         5.18 / 4.79
flat IR, VDD / VSS (mV)                20.64 / 32.90       20.64 / 20.11
strict antenna deck, worst ratio       198.5               205.0
=====================================  ==================  ==================

2. Clock skew
=============

The clock tree check passes at both corners::

    summary slow clk_core 2.982 0.759 clk_link 2.213 0.641
    summary fast clk_core 1.316 0.347 clk_link 0.947 0.295

clk_core's skew of 0.759 ns is within the specification's 0.8 ns, but
above the 0.75 ns that the closure aimed at. The earliest sink lies in the
top::

    top        10181     2.224     2.982   0.759  u_tick_gen.radius_pin[4]_reg/CLK / beat_data[14]_reg/CLK

The clock ECO's window for clk_core was 2.514 to 2.994 ns (late arrival)
in both rounds. In its first round the slew pass moved the leaf buffer
that clocks ``u_tick_gen.radius_pin[4]_reg`` onto an earlier net, the one
driven by the repair buffer ``wire28524`` on a level-4 branch, and
estimated the leaf's latest arrival there at 2.663 ns::

    [INFO FLW-0131] slew     clkbuf_leaf_31_clock_band_0_net_regs/A from clknet_4_2_0_clock_band_0_net_regs to net28507 (53 um) with 0 delay buffers: latest 2.681 to 2.663 ns

A timing session on the final database with the slow SPEF of the hand-off
set, without derates, puts the register's clock pin at 2.458 ns, about
0.2 ns earlier than the pass's estimate, and with the early derate the
flat check finds 2.224 ns there, the die's earliest clk_core sink. No
later pass judged the move against the window. The slew pass must keep a
leaf inside the window, or the leaf must be timed again after the move. A
change to the clock ECO changes the top's build and needs a new ``make
signoff``, which did not fit into this release.

3. Strict antenna deck
======================

The strict deck found one gate over 200, within the 220 that may stand
with a reason::

    reason       205.0     200.0  Ant.b_Metal4     Ant.b_Metal3         220.230    1821.557  net22185 (u_tick_gen.u_threshold.u_macro/A_ADDR[6])
    PASS  antenna    no gate over 1.1 times its limit, 2 gates need a written reason, worst 205.0

The two markers are the two polygons of one gate, the threshold SRAM's
``A_ADDR[6]`` input. Its net runs about 415 um from its driver,
``place22186``, and is wired on Metal1 to Metal5. The strict deck counts
the driver's diffusion only from the layer that joins it to the gate, and
finds the gate's Metal3 and Metal4 area without it: 205.0 on Metal4, 2.5%
over the kit's ratio of 200. The kit's own deck, which the sign-off
command's antenna check runs, and the router's check count the driver and
pass the net. The ratio stands for this release. A diode at the SRAM pin
would remove it, but changes the top's build.

4. Release runs
===============

``signoff run --release`` was run on both levels on this build, from a
clean clone of b5fdee6 with its build folder linked to the build of the
``make signoff``::

    SIGNOFF PASS pca_channel: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cunene_pca: 30 passed; not applicable: lock, frozen, rebuilt, faults

A run with both ``--release`` and ``--record`` is refused ("CI and
releases compare figures with the record; write it in a run of your
own"), so T18's figures were recorded by a whole run of their own with
``--record`` on the same build, which ran the kit's extra DRC rules as
well::

    SIGNOFF PASS cunene_pca: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

P19's figures equal P18's, which stay in the file. The release commit changes no build input and no sign-off
configuration after b5fdee6: it adds the figures, the documents, the pin
table, the drop map and the run records.

The hand-off set was then written again by ``make VIEW_SOURCE=6_final
handoff-all`` on the same build, from a clone at commit 83973c1 with no
local change, which holds T18's recorded figures and these documents. No
stage was rebuilt, the set's checks passed in 44 s, and the manifest
reads::

    commit    83973c170727954a9610d3e125a939311626b3a6
    changes   none to the build inputs

5. Not checked
==============

The release runs read the sign-off configuration of b5fdee6, not of the
release commit, which holds the same files. The release runs leave out the
kit's extra DRC rules and density for a design of over 10,000 cells; the
top's extra rules passed in the ``make signoff`` run and in the record run,
and density was checked in neither. The SRAMs were not checked inside. The four
mutant survivors of the top's draw (3, 15, 29 and 105) and two of the
partition's (26 and 92) are the ones listed with their reasons in run
record "Bench and mutants, a32d043".
