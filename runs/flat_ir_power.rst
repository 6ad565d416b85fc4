=============================================
Flat IR at the sign-off power
=============================================

The flat IR check solves the assembled die from its twelve TopMetal2 taps
at 1.25 times the peak workload power. It stopped on run T17 before it
solved anything::

    die target           229.78   1.25 x (15.75 + 4 x 42.02)
    [ERROR FLW-0428] target 229.78 mW is below the die's 234.78 mW at zero data activity

1. Power model
==============

The check set one global activity on every data net at the slow corner
and searched for the activity that gave the target. The clocks toggle at
their SDC periods in that model, and static timing carries a clock through
every clock gate, so every flop and SRAM clock pin toggles at the full
rate. The die then draws 234.78 mW with no data activity at all (303 mW
at the typical corner), where the bench's peak workload keeps many gates
closed and the sign-off runs give 183.83 mW. In run T15 the same model
placed 117.84 mW in the top's strip and 28.28 mW in each partition, where
the sign-off runs give 15.75 mW and 42.02 mW, so its flat drop of
8.41 mV was measured with most of the current close to the north taps.

Each cell now draws 1.25 times its own power in its level's sign-off run,
set on the instance for the solver: the top's cells from the top's run
and every partition cell from the partition's run, whose activity the
top's bench took at ``u_chan0`` under the peak workload. The tables must
add up to the runs' figures, every listed instance must be found once in
each partition, and a cell with signal pins that no table lists fails the
check. The supply and the 2% limit come from the typical corner of the
sign-off power runs (1.20 V, 24 mV). The fault cases ``missing_instance``
and ``unlisted_cell`` fail as expected::

    FAIL  u_chan1 holds 61694 of the 61695 instances in its power table
    FAIL  unlisted_inverter has signal pins and no power figure

The earlier fault ``off_grid`` moved each tap by 30 um, less than its stub
is long since the stubs reach into the mesh, and so no longer took the
taps off the grid. It now moves the whole stub 30 um beyond the edge and
is caught again.

2. VSS straps beside the partitions
===================================

With the sign-off power the check solved T17 and failed on VSS::

    VDD    die           20.64    2001.36     978.51   u_chan2/clkbuf_5_3_0_clock_band_2_net_regs
    VSS    die           32.86     461.28    1217.16   u_chan0/FILLER_311_895
    [ERROR FLW-0432] flat IR check fails: VSS drops 32.90 mV, above 24.0 mV

The VSS drop rose from 14 mV at the partitions' south edge to 32.6 mV at
their north edge, and fell to 4.4 mV in the strip 20 um further north. The
grid stage had built the TopMetal1 pair of each channel and of the west
band with the VSS strap 3.2 um from the next partition's TopMetal1
obstruction (the abstract obstructs 0.335 um from the west edge and
0.96 um from the east edge), and pdngen dropped that strap over the
partitions' whole height without a message::

    VDD: {x912.95-922.95 y0.00-1905.12}
    VSS: {x926.95-936.95 y-0.63-30.87} {x926.95-936.95 y1239.78-1905.75}

The VDD strap, 3.8 um from the previous partition's obstruction, was kept.
The north taps therefore fed the partitions' VSS through the east band
alone. Each level's own IR check passed (partition 0.039%, top 0.55%),
because neither run sees the other level's grid: the partition's run is
fed at every TopMetal2 crossing, and the top's run draws a partition's
current at the pins of its abstract.

The pairs are now 3 um apart, which keeps both straps of every pair whole,
and the grid stage stops when a band or channel lacks a strap of either
net beside the partitions. On the old setting it stops::

    [ERROR FLW-0067] no VSS TopMetal1 strap runs beside the partitions between x = 0.00 and 29.76 um

With the missing straps and their TopVia2 arrays drawn into T17's flat die
by hand, VSS dropped 20.11 mV and VDD 20.64 mV.

3. Build with the whole straps
==============================

``make signoff`` from a clean clone of commit b5fdee6 built the partition
again (P19, the same database as P18 byte for byte) and the top with the
new pairs (T18). The grid stage found a strap of each net in every band and
channel, and the flat check passed::

    die target           229.90   1.25 x (15.85 + 4 x 42.02)
    VDD    die           20.64    1993.44     979.02   u_chan2/FILLER_248_293
    VSS    die           20.11    1416.72    1036.11   u_chan1/clkbuf_leaf_94_clock_band_2_net_regs
    [INFO FLW-0433] flat IR drop VDD 20.64 mV, VSS 20.11 mV, within 24.0 mV at 229.90 mW

The table below sets T18 against T15 and T17.

=====================================  ==================  ==================  ==================
Figure                                 T15 (old model)     T17                 T18
=====================================  ==================  ==================  ==================
power model                            global activity,    sign-off power of   sign-off power of
                                       slow corner         each cell, typical  each cell, typical
die power, 1.25 x peak (mW)            230.92              229.78              229.90
power in the partitions (mW)           4 x 28.28           4 x 52.52           4 x 52.52
VDD drop, worst (mV)                   8.41                20.64               20.64
VSS drop, worst (mV)                   8.45                32.90               20.11
top's own IR run, VDD / VSS (mV)       5.17 / 4.80         5.18 / 6.56         5.18 / 4.79
=====================================  ==================  ==================  ==================

The worst drops lie in the partitions, 200 to 260 um below their north
edge, in all four alike. The drop there is 1.72% of 1.20 V, above the 1.6%
that the plan's shares of 0.6% and 1.0% add up to, but within the
specification's 2%. The levels' own runs measure 0.039% and 0.43%, so the
plan's split does not bound the die's drop, and the flat run is the figure
that the block is signed off on.

The fault runs feed the die at the whole tap pins instead of at the
configured points, and drop about 6 mV less (26.43 mV on T17's VSS
against 32.90 mV). The configured points, 1 um squares at the die edge,
are the more pessimistic of the two and stay in the check.

4. Not checked
==============

The flat check solves the typical corner's power alone. It does not see
the chip's grid up to the taps, and the partitions' current is that of
``u_chan0`` under the bench's workload, taken for all four.
