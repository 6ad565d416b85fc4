=============================================
Clock skew and the pad-only round
=============================================

Release 1.0 (run T18) left clk_core skew across the hierarchy at 0.759 ns
at slow, within the specification's 0.8 ns but above the 0.75 ns that the
closure aims at. The clock tree check now fails above a goal of 0.75 ns,
and on T18's final files it does::

    skew                     0.759 ns  limit 0.8 ns, goal 0.75 ns
    FAIL clock tree slow: clk_core skew 0.759 ns over the 0.75 ns goal
    PASS clock tree fast

1. Cause
========

The earliest sink, ``u_tick_gen.radius_pin[4]_reg``, hangs on
``clkbuf_leaf_31_clock_band_0_net_regs``. The first ECO round's slew pass
moved that leaf from ``clknet_4_2_0_clock_band_0_net_regs``, where its
input slew was 0.216 ns, onto ``net28507``, driven by the repair buffer
``wire28524``, and estimated its latest arrival there::

    slew     clkbuf_leaf_31_clock_band_0_net_regs/A from clknet_4_2_0_clock_band_0_net_regs to net28507 (53 um) with 0 delay buffers: latest 2.681 to 2.663 ns

The estimate is the new driver's arrival plus the branch's delay below the
pin, both taken from the routed database before any move. Timing sessions
on the databases of T18 at slow, with the derates, give the figures in the
table below.

=====================================  ==================  ==================
Figure (ns)                            routed (6_3)        final
=====================================  ==================  ==================
``wire28524/X`` late arrival           2.455               2.324
leaf input slew                        0.216               0.042
leaf delay, late                       0.202               0.127
leaf's registers, late arrival         2.681 (estimate     2.463
                                       2.663 on the new
                                       net)
=====================================  ==================  ==================

The new driver ran 0.13 ns earlier once the same round's repeater and the
second round's moves had taken loads off ``net28507`` and off the branch
above it, and the leaf's own delay fell 0.075 ns with its input slew. The
second round kept the first round's window (2.514 to 2.994 ns) but did
not move the leaf again, and no pass after it judged the tree.

2. Pad-only round
=================

The top's ECO now has a third round in which nothing moves. Every leaf
buffer and sink whose branch starts before the window gets delay buffers
on its own net, until its earliest register lies half a step inside the
window, as long as its latest stays 0.03 ns inside the window's end. A
delay buffer's delay is the median of the tree's own delay chains
(0.158 ns on T18), and it drives one pin near it, so the estimate holds.
Branches that end after the window and pins over the slew setting are
only reported in this round.

The first trial padded clock gates as well. On T18's second-round
database it gave the merge's record gate one delay buffer, which took
setup slack from 0.251 to 0.123 ns at ``u_event_fifo.space_two_reg``,
since the gate's branch also holds late registers (``push_data[60]_reg``
launches that path). The round now pads only leaves and sinks.

The second trial (T19) ran the round on T18's second-round database and
finished the top from it. It placed 53 delay buffers, all on clk_core, and
left no branch unpadded::

    [INFO FLW-0132] clk_core: 312 branches leave 2.514 to 2.994 ns
    [INFO FLW-0132] clk_link: 0 branches leave 1.683 to 2.243 ns
    after the ECO: setup 0.251 at slow, 2.470 at fast; hold 0.206 at slow, 0.080 at fast (ns)

The clock tree check on T19's final files::

    summary slow clk_core 2.982 0.726 clk_link 2.213 0.641
    summary fast clk_core 1.317 0.339 clk_link 0.947 0.295
    PASS clock tree slow
    PASS clock tree fast

The earliest clk_core sink is now ``u_port3.mid_data[27]_reg`` at
2.256 ns, 0.02 ns below the window's start in early arrival. The latest is
``beat_data[14]_reg`` at 2.982 ns, as in T18.

3. Clean build
==============

``make signoff`` in a clean clone of commit e225712 built T20 with the
pad-only round (run record "Release 1.1"). Up to the ECO's second round its
databases are T18's, and its final database is T19's, byte for byte. The
sign-off command passed it, and its clock tree check reads::

    summary slow clk_core 2.982 0.726 clk_link 2.213 0.641
    PASS clock tree slow
    summary fast clk_core 1.317 0.339 clk_link 0.947 0.295
    PASS clock tree fast

The table below sets T20 against T18.

=====================================  ==================  ==================
Figure                                 T18                 T20
=====================================  ==================  ==================
clk_core skew, slow / fast (ns)        0.759 / 0.347       0.726 / 0.339
clk_link skew, slow / fast (ns)        0.641 / 0.295       0.641 / 0.295
clk_core insertion, slow (ns)          2.982               2.982
clk_link insertion, slow (ns)          2.213               2.213
earliest clk_core sink, slow (ns)      2.224               2.256
setup / hold, worst corner (ns)        +0.251 / +0.080     +0.251 / +0.080
clock slew at clock pins, typical      129.5 ps            129.5 ps
delay buffers of the pad-only round    none                53
power, peak workload (mW)              183.92              183.97
=====================================  ==================  ==================

4. Not checked
==============

The round's estimate of a delay buffer's delay was not compared buffer by
buffer with the final database; the clock tree check judges the result.
Pins over the ECO's slew setting of 0.17 ns at slow are only reported in
the pad-only round. T19 has eleven, which T18's final database has as
well, two of them on trunk nets, and the sign-off command finds no clock
pin over 150 ps at typical. The pad-only round was not tried on the partition,
whose ECO keeps its two rounds.
