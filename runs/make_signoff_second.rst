==============================================
Area mapping of the top and the second rebuild
==============================================

Run T10 had left the top's cell count open (38,272 of its own against at
most 36,000) and one trunk net with a Metal1 segment of the minimum width.
Both causes were fixed in the flow, and both levels were then rebuilt from a
clean clone of commit db17559 with ``make signoff`` (runs P14 and T12).
Run T11 previewed the top on P11's views while that rebuild ran.

Cell count
==========

The top's own logic is mostly wide selects over the merge's row store and
its result queues. ABC's delay mapper (``map -B 0.9`` with sizing), which
the partition uses, spent most of the count on NAND2 and O21AI trees there:

::

    8585 sg13g2_nand2_1
    7979 sg13g2_o21ai_1
    2510 sg13g2_inv_1
    2042 sg13g2_a21oi_1

Other ABC scripts were run on the frozen RTL, each in one synthesis of the
top, with the cells counted as the sign-off command counts them (buffers
and ties aside):

==========================================  ==========
ABC script                                  Own cells
==========================================  ==========
``map -B 0.9``, sizing (the flow's before)  38,272
``map -a``                                  35,797
``map -B 0.9``, sizing, then ``amap``       34,717
``&nf``                                     29,504
``&nf -R 100`` (delay target relaxed)       29,471
==========================================  ==========

The top now uses ``&nf``, which keeps its delay target. Placed, it leaves
far fewer endpoints to repair, and the repair ends 0.08 ns lower than with
the delay map. The partition keeps its script, and its netlist came out byte
for byte the same.

==============================  ==========  =========================
Top, placed (func, slow)        Delay map   ``&nf`` (run T11)
==============================  ==========  =========================
own cells, synthesized          38,272      29,504
worst slack before repair       -0.521 ns   -0.105 ns
endpoints failing then          1,053       98
worst slack after repair        +0.664 ns   +0.585 ns
strip height                    650.16 um   646.38 um
==============================  ==========  =========================

The smaller netlist lowers the strip by one row, so the die is 1,954.26 um
high. The sign-off power sources are written from the top's grid, and T11's
sign-off run found the north taps of the old file off the die:

::

    error drop/VDD: power.sources: ['TopMetal2', 1822.0, 1957.04] lies on no wire of VDD

They were written again from T12's grid (commit 39b6a73), with the
partition's TopMetal2 crossings, which move by up to 2.2 um.

Trunk rule
==========

The trunk rule was built over the signal layers, Metal2 and up, while the
top's router may use Metal1. Beside ``u_chan3``'s clock pin the router ran
5.92 um of Metal1 at the minimum width from the last delay buffer, and no
ECO changed that. The rule now covers every layer the router may use, and
the clock-tree stage follows the routing settings. T11, T12 and T13 pass the
trunk check on every trunk net.

Clock skew across the hierarchy
===============================

T12's clock-tree check failed at slow:

::

    u_chan0     2703     1.967     2.550   0.583
    top        10181     2.130     2.846   0.715
    skew                     0.879 ns  limit 0.8 ns

The tree's balance had brought the H-tree to the partition pins about
0.25 ns earlier than in T10, and the clock ECO moved only the top's own
sinks into its window. The ECO now also counts each partition's registers,
as its pin arrival plus the clock tree path arcs of its slow view, and puts
delay buffers on the trunk rule in front of a pin whose registers start
before the window. In T13 (T12's routed database through that ECO, commit
4616010) each partition pin took two buffers:

::

    block    u_chan0/clk_core at 0.806 ns, registers 2.100 to 2.458 ns, 2 delay buffers
    block    u_chan0/clk_core at 1.065 ns, registers 2.359 to 2.717 ns, 0 delay buffers

Results
=======

The sign-off command's whole runs and the project's checks give the figures
below. P14 and T13 are SIGNOFF PASS, with 27 and 29 checks passed.

=====================================  ==================  ==================  ==================
Figure                                 T10 (before)        P14                 T13
=====================================  ==================  ==================  ==================
sign-off verdict                       OPEN (size)         PASS                PASS
top cells of its own                   38,272              n/a                 29,493
setup / hold, worst corner (ns)        +0.083 / +0.080     +0.190 / +0.023     +0.277 / +0.079
clk_core insertion / skew (ns)         2.954 / 0.763       n/a                 2.856 / 0.725
clk_link skew (ns)                     0.576               n/a                 0.668
clock slew at typical (ps)             116.64              44.40               132.13
trunk check                            FAIL (1 net)        PASS                PASS
electromigration, worst layer          79% (Metal1)        37% (Metal1)        53% (Metal1)
static IR drop of the level            0.43%               0.085%              0.43%
flat IR drop at 1.25 x peak (mV)       8.43 / 8.31         n/a                 8.42 / 8.45
power at peak workload (mW)            185.3               42.37               184.88
mutants, all / control                 n/a                 29 / 18 of 30 / 20  27 / 19 of 30 / 20
=====================================  ==================  ==================  ==================

The flat timing across the hierarchy passes in both modes at both corners
(setup +0.277 ns, hold +0.023 ns), and TM2.bR (closest pair 5.000 um), the
target check (utilization 50.4% and 52.5%), scan shift through every chain
and the four-state simulation pass. The top's clock slew rose to 132 ps on
the event FIFO's write-pointer synchronizers, inside the 150 ps limit. The
mutant draw changed with the FIFO assertions; its survivors (top 15, 29 and
105) are of the kinds listed in run record "Bench and mutants, a32d043".

The ``make signoff`` run from the clean clone was stopped after both
builds, once T11 had shown the power-source error, so its sign-off steps did
not run on db17559. P14's sign-off ran at 39b6a73 and T13's at 4616010, both
with ``--record``, which writes their figures to ``runs/signoff.csv``.

``make signoff`` was then run at commit c7e5c11 in the same checkout. Every
build step found its stamp current (1 s each), so it signed off and checked
P14 and T13 as they stood, now with their figures recorded:

::

    PASS  build_pca_channel               1 s  make LEVEL=pca_channel VIEW_SOURCE=6_final final views layout-views
    PASS  build_cunene_pca                1 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final final
    PASS  signoff_pca_channel           681 s  signoff run signoff/pca_channel.toml --out build/signoff/pca_channel
    PASS  signoff_cunene_pca           2746 s  signoff run signoff/cunene_pca.toml --out build/signoff/cunene_pca
    PASS  handoff_pca_channel             5 s  make LEVEL=pca_channel VIEW_SOURCE=6_final handoff
    PASS  handoff_cunene_pca             11 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final handoff
    PASS  em_pca_channel                 81 s  make LEVEL=pca_channel VIEW_SOURCE=6_final check-em
    PASS  tm2_pca_channel                 3 s  make LEVEL=pca_channel VIEW_SOURCE=6_final check-tm2
    PASS  trunk_pca_channel              10 s  make LEVEL=pca_channel VIEW_SOURCE=6_final check-trunk
    PASS  targets_pca_channel             1 s  make LEVEL=pca_channel VIEW_SOURCE=6_final check-targets
    PASS  scan_shift_pca_channel          8 s  env SCAN_STAGE=6_final tests/scan/run.sh pca_channel
    PASS  em_cunene_pca                 245 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-em
    PASS  tm2_cunene_pca                  5 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-tm2
    PASS  trunk_cunene_pca               27 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-trunk
    PASS  targets_cunene_pca              3 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-targets
    PASS  scan_shift_cunene_pca         113 s  env SCAN_STAGE=6_final tests/scan/run.sh cunene_pca
    PASS  flat_timing                     0 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-timing
    PASS  clock_tree                      0 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-clock-tree
    PASS  flat_ir                       290 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-ir
    PASS  fourstate                      20 s  make fourstate

Every step passed: P14 SIGNOFF PASS with 28 checks and T13 with 30, the
record check included, and every project check. The flat timing and clock
tree steps found their reports current, because the netlists and SPEF were
the ones they had been run on about two hours before. No step of this run rebuilt
a level, so it does not yet show that a clean checkout of c7e5c11 rebuilds
to a passing layout, since placement and routing do not repeat exactly.

