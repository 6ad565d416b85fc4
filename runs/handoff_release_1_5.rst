=====================================
Hand-off reports of release 1.5
=====================================

The hand-off set of release 1.5 was written by ``make handoff-all`` in the
``make signoff`` of commit 36e1510, from the final databases of runs P35
and T42, with no stage rebuilt. The reports rest on the sign-off runs of
both levels in that ``make signoff``, on its electromigration checks and on
its flat IR run of the assembled die. Power, IR drop and electromigration
rest on the typical corner and the kit's SRAM models, and are estimates.
The manifest names the commit and finds no change to the build inputs::

    commit    36e1510dc3f43f14347bcb737d2892a03c3d4223
    changes   none to the build inputs

The lines below are the worst ones of each report.

1. IR drop
==========

The flat run solves the assembled die at 1.25 times the peak workload power
(229.22 mW at 1.20 V, against 229.10 mW in release 1.4), with each cell at
1.25 times its own power in its level's sign-off run, from the six
TopMetal2 taps of each rail. The check gives 20.41 mV on VDD and 18.04 mV
on VSS, against 24 mV::

    [INFO FLW-0433] flat IR drop VDD 20.41 mV, VSS 18.04 mV, within 24.0 mV at 229.22 mW

Both figures are those of the worst cell terminals. The solver prints the
worst node of the grid to three digits only (20.40 and 18.00 mV), and the
check judges the larger of the two. Release 1.4 gave 20.30 and 17.90 mV at
the worst node and 20.27 and 17.87 mV at the worst cell terminals. The
worst cell terminals lie in the partitions, about 210 to 300 um below their
north edge. The worst terminal of the die and that of the top's own cells
are listed below for each rail.

::

    rail  part       drop (mV)  of 1.2 V     x (um)     y (um)   instance
    VDD   die            20.41     1.70%    1993.44     979.02   u_chan2/FILLER_248_293
    VDD   top            14.76     1.23%    3656.16      26.46   FILLER_6_7613
    VSS   die            18.04     1.50%     606.24     990.36   u_chan0/FILLER_252_1195
    VSS   top            14.50     1.21%       1.92    1247.40   FILLER_9_0

Each level's own share at peak power, from its sign-off run, is listed
below.

::

    level        rail       drop    share  drop (mV)   worst terminal (um)
    pca_channel  VDD      0.038%     0.6%       0.46   clkbuf_5_3_0_clock_band_2_net_regs (151.44, 944.49)
    pca_channel  VSS      0.035%     0.6%       0.42   clkbuf_3_6_0_clock_band_1_net (525.84, 571.17)
    cunene_pca   VDD      0.426%     1.0%       5.12   u_chan2 (2295.24, 636.93)
    cunene_pca   VSS      0.364%     1.0%       4.36   u_chan1 (1377.16, 636.93)

The shares add up to 0.464% on VDD and 0.398% on VSS. The flat drop is far
above their sum, because neither level's run sees the other's grid (run
record "Flat IR at the sign-off power").

The tap currents come from T42's sign-off IR run, scaled by 1.2526 to 1.25
times peak power (183.38 mW, with 183.00 mW in the analysis). The heaviest
taps are the south ones at W/2, as listed below.

::

    rail  edge   near  point (um)              current (mA)   share
    VDD   south  W/2   (1822.00, 1.00)                51.25   26.8%
    VDD   all taps, scaled by 1.2526                191.41  100.0%
    VSS   south  W/2   (1848.00, 1.00)                49.88   26.1%
    VSS   all taps, scaled by 1.2526                191.40  100.0%

Release 1.4 gave 51.18 and 49.80 mA at these taps, and 191.23 and
191.21 mA in all.

The drop map of the die, drawn from the flat run on T42 and P35, is shown
below. Each bin shows its worst terminal, grey bins hold no cell terminal
(SRAMs and the monitor keep-out), and the partition outlines are drawn in
black.

.. image:: ../doc/images/cunene_pca_ir_drop.png
   :width: 600

2. Electromigration
===================

Each level's table holds every supply layer against 60% of the technology
LEF's DC limit at 1.25 times peak power. A segment along a finger of a
standard cell's supply pin is judged at the summed width of that pin's
fingers (run record "Electromigration at a cell's supply pin"). The worst
layer of the partition, from P35's table, is given below.

::

    layer             worst unit    LEF limit  60% limit    use  result net  where
    Metal1            0.145 mA/um       1.000      0.600    24%  PASS   VDD  (619.31, 1103.76) to (620.56, 1103.76), 0.44 um wide

The worst layer of the top and its TopMetal2, from T42's table, are given
below.

::

    layer             worst unit    LEF limit  60% limit    use  result net  where
    Metal1            0.456 mA/um       1.000      0.600    76%  PASS   VSS  (1829.46, 1777.10) to (1829.52, 1776.29), 0.26 um wide
    TopMetal2         4.256 mA/um      16.000      9.600    44%  PASS   VSS  (625.00, 25.00) to (633.00, 25.00), 10.00 um wide

The top's Metal1 use is 76%, against 80% (0.477 mA/um) in release 1.4. The
partition's Metal1 stays at 24% (0.147 mA/um in release 1.4).

3. Scan
=======

The top's 31 chains shift at 25 MHz (40 ns on both clocks), 29 on
``clk_core`` and 2 on ``clk_link``, all on the rising edge and none
inverted. The shift clocks of T42's scan description are listed below.

::

    clock      period (ns) rate (MHz)  chains
    clk_core          40.0       25.0      29
    clk_link          40.0       25.0       2

Chains 0 to 15 are the four chains of each partition instance (675 flops,
673 in the fourth), chains 16 to 28 hold 690 flops (686 in chain 28) and
chains 29 and 30 hold 425. The chain lengths are those of release 1.4.

4. Clock tree arcs
==================

Each level's set check compares the clock tree arcs of every Liberty view
with the final database's register and SRAM clock pins, at each corner,
and passed on both levels (12 arcs of the partition and 24 of the top).
The earliest min and the latest max line of ``clk_core`` at the slow corner
are given below for each level.

::

    corner clock     side edge      view  database  tolerance        sink
    slow  clk_core  min rise     1.266     1.266      0.063  ok    u_correct.s1_base[3]_reg/CLK
    slow  clk_core  max fall     1.565     1.565      0.078  ok    u_input.slot_ticks[0]_reg/CLK
    slow  clk_core  min fall     2.335     2.335      0.117  ok    u_chan2/clk_core
    slow  clk_core  max rise     2.856     2.856      0.143  ok    u_merge.entry[2068]_reg/CLK

The first two lines are P35's and the last two T42's. The top's earliest
sink is the clock pin of a partition, counted as its arrival plus the
partition view's own arc. Release 1.4 gave 1.300 and 1.622 ns on the
partition and 2.336 and 2.798 ns on the top.

5. Open points
==============

- The tap currents are the top's sign-off run's, with each partition's
  power drawn at its supply pins, because the flat run writes no currents.
- The flat run feeds each tap at a 1 um point at the die edge. Fed at the
  whole tap pins it drops about 6 mV less on T17's VSS, so the point
  sources are the more pessimistic model.
- The excerpts were read from the set's reports, its manifest and the flat
  IR run's log. The GDS, netlists, SPEF files and Liberty views were judged
  by the set check alone and were not opened for this record. The steps of
  the ``make signoff`` after the hand-off (capture simulations, flat timing
  and the later checks) had not all finished when the excerpts were taken,
  and their results are not part of this record.
