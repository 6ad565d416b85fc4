=============================================
Closure at the frozen outline
=============================================

The partition had been built on an outline 3% larger than the
specification's 52% gives, because its height was set from the trial
netlist, and the top's strip on a 9% repair allowance where placement used
6%. Both outlines were derived again from the frozen netlist's placed
areas (Cunene-PCA implementation plan, section 7.1), and the sign-off
configuration now holds each level to that area as a goal.

1. Partition
============

The partition keeps its 880.32 um width and loses nine rows of core, which
come from the input and accumulate bands (34% and 31% full in run P16,
against 44% in the detector band). The target check holds placed
utilization to one point of the target, and fails on P16's placed
database::

    FAIL  utilization      50.4% (target 52%, band 51.0 to 53.0%; cells 303751 um2, SRAMs 242022 um2, core 1082435 um2)

The first clock-tree stage on the new outline stopped::

    [ERROR FLW-0084] no leaf of clk_core has room for u_accum.u_acc_hi.u_macro

The shorter accumulate band left every leaf next to the accumulators full
at the fanout limit of 8. The flow had hung each SRAM clock pin on the
nearest leaf with room, which had already put the accumulators on clock
wires of 330 to 390 um in P16 (at the top, up to 930 um). A macro clock
pin now takes a leaf with room only within 60 um, the leaf diameter;
otherwise it gets a leaf buffer of its own beside its pins, a copy of the
nearest leaf on that leaf's parent net, so that it keeps the tree's depth::

    [INFO FLW-0086] clkbuf_macro_clk_core_2 on clknet_3_1_0_clock_band_1_net for u_accum.u_acc_hi.u_macro
    [INFO FLW-0085] u_accum.u_acc_hi.u_macro/B_CLK on clkbuf_macro_clk_core_2_net, driver 0.1 um away

The partition's reset port now carries the budget of the other north
inputs, so that recovery and removal are clocked checks (review row R3).
Global route had no overflow, and the routed partition closed without a
flow change.

2. Two builds of one commit
===========================

The partition was built twice from commit d145aed, once in the working
checkout (P17) and once from a clean clone by ``make signoff`` (P18). The
placed databases differ in the order of some loads on the placer's fanout
buffers, the same effect as between P14 and P15, and routing parts from
there::

    < - net5390 ( fanout5393 A ) ( fanout5394 A ) ( u_correct.s2_gain\[18\]_reg SCE ) ...
    > - net5390 ( fanout5394 A ) ( fanout5393 A ) ( u_correct.s2_gain\[18\]_reg SCE ) ...

The stage inputs had the same digests, and the placement logs are equal
apart from their times. The placement stage was then run three times more
on P18's scan-inserted database, in two fresh clones at paths of other
lengths. All three gave exactly P18's placement, so clean clones repeat
each other, and the working checkout's build is the one that differs. Its
cause was not found. The recorded figures therefore come from P18, a clean
clone's build.

The table below sets the two builds against P16.

=====================================  ==================  ==================  ==================
Figure                                 P16                 P17 (working)       P18 (clean clone)
=====================================  ==================  ==================  ==================
die (um)                               880.32 x 1,239.84   880.32 x 1,205.82   880.32 x 1,205.82
die area (um2), goal 1,061,600         1,091,456           1,061,507           1,061,507
placed utilization                     50.4%               51.9%               51.9%
sign-off verdict                       PASS                PASS                PASS
setup / hold, worst corner (ns)        +0.121 / +0.021     +0.171 / +0.021     +0.134 / +0.024
power, peak workload (mW)              42.35               42.05               42.02
wire length (m)                        1.150               1.105               1.105
=====================================  ==================  ==================  ==================

3. Top
======

The strip is derived with the 6.0% repair allowance that T15's placement
used, which gives 167 rows where 171 were built, and the die comes to
3,670.08 x 1,905.12 um (6,991,943 um2 against the goal of 6,992,000 um2).
Placed utilization of the strip less the keep-out is 53.8%, and global
route had no overflow.

The clock ECO had held the top's sinks in a window of fixed times (2.35 to
2.92 ns), which gave 0.725 ns of clk_core skew in T13 and 0.790 ns in T15
once the tree had moved (review row R2). The window now follows from the
routed tree: it ends at the latest own sink or partition register, the
latter from the partition pin's arrival and the slow view's clock tree arcs
times the late derate, and starts where the early arrival lies the skew
target (0.72 ns) below that end. Run T16, on the working checkout's
partition P17, showed it in its first round::

    [INFO FLW-0139] clk_core: early-to-late ratio 0.905, skew target 0.72 ns, window 2.492 to 2.975 ns
    [INFO FLW-0153] block    u_chan0/clk_core at 1.046 ns, registers 2.377 to 2.669 ns, 1 delay buffers

The first top build stopped in the block clock step, which read the
window file as a flat list (fixed in commit 858b397). T16 then closed at
+0.118 / +0.078 ns in the flow's own figures, with 0.685 ns of clk_core and
0.555 ns of clk_link skew at slow (0.341 and 0.237 ns at fast).

The clean build T17, on P18, stopped in the second ECO round. The window
had been derived again on the first round's moved branches, whose late
arrivals overshoot, and climbed::

    [INFO FLW-0139] clk_link: early-to-late ratio 0.905, skew target 0.55 ns, window 1.922 to 2.289 ns
    [INFO FLW-0139] clk_link: early-to-late ratio 0.905, skew target 0.55 ns, window 2.653 to 2.950 ns
    Error: clock_eco.tcl, 395 key "clock_eco_delay_net_192" not known in dictionary

Every clk_link branch then read early, and the slew pass stopped on a pin
that the same round had moved onto a new delay net. Later rounds now keep
the first round's window, the slew pass skips pins that the round moved,
and clk_link takes the clk_core target of 0.72 ns, which gives about the
old fixed window (commit 2136d4f). T17's ECO was run again from its routed
database in the same build folder, since no earlier stage's inputs changed.

In the second round the window stayed where the first had put it::

    [INFO FLW-0140] clk_core: window 2.415 2.905 ns of the first round
    [INFO FLW-0140] clk_link: window 1.734 2.289 ns of the first round
    [INFO FLW-0132] clk_core: 56 branches leave 2.415 to 2.905 ns
    [INFO FLW-0132] clk_link: 37 branches leave 1.734 to 2.289 ns
    [INFO FLW-0110] after the ECO: setup 0.247 at slow, 2.494 at fast; hold 0.218 at slow, 0.069 at fast (ns)

The flat clock report of T17 (``make check-clock-tree``) gives the spread
below at slow in ``func``.

==========  ======  ==============  ============  ==========
Group       Sinks   Earliest (ns)   Latest (ns)   Spread
==========  ======  ==============  ============  ==========
top         10,181  2.191           2.823         0.632
u_chan0     2,703   2.228           2.763         0.535
u_chan1     2,703   2.231           2.766         0.535
u_chan2     2,703   2.339           2.886         0.547
u_chan3     2,703   2.332           2.878         0.546
==========  ======  ==============  ============  ==========

Channels 2 and 3 took one delay buffer more at their clock pins in the
second round, because their earliest register lay 1 ps before the window.

4. Resets across the partition edge
===================================

The flat timing of T17 in ``func`` lists recovery and removal of every
reset pin (review row R3). Every flop behind a synchronizer has both
checks, 16,109 reset pins of flops without a reset are tied inactive, and
the four synchronizer flops take their release from the die pins under the
SDC's bound. The worst slack of each instance is given below in ns.

==========  ======  ==================  ==================  ===========================================
Instance    Pins    Recovery slow/fast  Removal slow/fast   Worst recovery pin; worst removal pin (slow)
==========  ======  ==================  ==================  ===========================================
top         637     1.985 / 5.283       0.801 / 0.277       ``tick_line[7]_reg``; ``u_link_tx.open_line_reg``
u_chan0     1,267   2.081 / 5.285       1.891 / 0.659       ``u_detect.g_bank[5].bank[41]_reg``; ``tick_seen_reg``
u_chan1     1,267   1.975 / 5.278       1.986 / 0.666       same pins
u_chan2     1,267   1.803 / 5.238       2.120 / 0.693       same pins
u_chan3     1,267   1.622 / 5.139       2.285 / 0.782       same pins
==========  ======  ==================  ==================  ===========================================

Every worst recovery path starts at ``u_core_reset.reset_stage[1]_reg``. The check
fails when removal is taken off the reset pins (fault ``reset_removal`` of
``make check-flat-timing-faults``, run on T15's netlists).

5. Antennas across the partition edge
=====================================

``make check-antenna-strict`` runs a copy of the kit's antenna deck, made
at run time outside the repository, in which a diffusion protects a net
only on the layers at and above the one that joins it (review row R4). It
judges each gate against the kit's limits of 200 for metal and 20 for
vias, lets a ratio up to 220 stand with a written reason and fails above
it. Its results on the final GDS of four tops are below.

========  =======================  ===============  ==========  ==========  =========
Run       Partition                Gates over 100   Over 200    Over 220    Worst
========  =======================  ===============  ==========  ==========  =========
T15       P16                      1,004            0           0           199.2
T16       P17 (working checkout)   959              8           4           243.2
T17       P18                      954              0           0           198.5
========  =======================  ===============  ==========  ==========  =========

T16's four gates over 220 are inside every partition of P17, on one tie net
into the gain SRAM's BIST address (``A_BIST_ADDR[5]``), on Metal2::

    over         243.2     200.0  Ant.b_Metal2     Ant.b_Metal2         244.140     115.597  u_chan0/net1991 (u_correct.u_gain.u_macro/A_BIST_ADDR[5])  in every pca_channel

The router's own check passes that net, and why the two checks differ on
it was not found. P18 routes the net otherwise,
and its worst gate in the strict deck is 198.5, alone (run on the partition
GDS) and inside T17. No net into or out of a partition reaches 200 in
T17, so the diodes that global routing puts at the partition pins cover
the boundary. The worst gates of every build lie within 2% of the limit,
so a later routing change can bring one over it.

6. Sign-off
===========

The top's first whole sign-off run on T17 failed its LVS item for the
partition, because the partition's sign-off report beside it came from
another clone's build of the same database, whose GDS differs in its dates
alone. With the report of T17's own partition run, T17 gave SIGNOFF PASS
(29 checks). The table below sets the recorded figures against P16 and
T15.

===================================  =================  =================  ===================  ===================
Figure                               P16                P18                T15                  T17
===================================  =================  =================  ===================  ===================
die (um)                             880.32 x 1,239.84  880.32 x 1,205.82  3,670.08 x 1,954.26  3,670.08 x 1,905.12
die area (um2)                       1,091,456          1,061,507          7,172,292            6,991,943
placed utilization (own definition)  50.4%              51.9%              52.5%                53.7%
sign-off verdict                     PASS               PASS               PASS                 PASS
setup / hold, worst corner (ns)      +0.121 / +0.021    +0.134 / +0.024    +0.190 / +0.074      +0.247 / +0.069
clk_core skew, hierarchy, slow (ns)  n/a                n/a                0.790                0.694
clk_link skew, slow (ns)             n/a                n/a                0.481                0.637
power, peak workload (mW)            42.35              42.02              184.81               183.83
static IR drop, own share            0.085%             0.039%             0.43%                0.55%
electromigration, worst of LEF DC    22% (Metal1)       16% (Metal1)       37% (Metal1)         35% (TopMetal2)
flat IR drop, VDD / VSS (mV)         n/a                n/a                8.41 / 8.45          fails to run
strict antenna, worst ratio          196.5              198.5              199.2                198.5
===================================  =================  =================  ===================  ===================

The flat IR check of the assembled die stopped on T17::

    [ERROR FLW-0428] target 229.78 mW is below the die's 234.78 mW at zero data activity

Its target is 1.25 times the two levels' peak power from their sign-off
runs (15.75 mW of the top's own and 4 x 42.02 mW), and the flat die at the
slow corner draws more than that with no data activity, and why was not
found. T15 passed it at 230.92 mW. The check stands in
``signoff/pending`` until its power model is brought in line with the
sign-off runs'. Electromigration passes on T17 at both levels, worst 16%
(partition, Metal1) and 35% (top, TopMetal2) of the LEF's DC limit.
