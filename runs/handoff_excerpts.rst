=====================================
Hand-off reports of release 1.4
=====================================

The hand-off set of release 1.4 was written by ``make handoff-all`` in the
``make signoff`` of commit 57532df, from the final databases of runs P29
and T39, with no stage rebuilt. The reports rest on the sign-off runs of
both levels in that ``make signoff``, on its electromigration checks and on
its flat IR run of the assembled die. The manifest names the commit and
finds no change to the build inputs. The lines below are the worst ones of
each report.

1. IR drop
==========

The flat run solves the assembled die at 1.25 times the peak workload power
(229.10 mW at 1.20 V), with each cell at 1.25 times its own power in its
level's sign-off run, from the six TopMetal2 taps of each rail. The check
gives 20.30 mV on VDD and 17.90 mV on VSS at the worst node of the grid,
against 24 mV, and the worst cell terminals are 20.27 mV and 17.87 mV. The worst cell terminals lie in the partitions, 210 to 300 um below
their north edge.

::

    rail  part       drop (mV)  of 1.2 V     x (um)     y (um)   instance
    VDD   die            20.27     1.69%    1993.44     979.02   u_chan2/FILLER_248_293
    VDD   top            14.66     1.22%    3652.32      26.46   FILLER_6_7605
    VSS   die            17.87     1.49%     606.24     990.36   u_chan0/FILLER_252_1195
    VSS   top            14.33     1.19%       1.92    1247.40   FILLER_9_0

Each level's own share at peak power, from its sign-off run, is listed
below.

::

    level        rail       drop    share  drop (mV)   worst terminal (um)
    pca_channel  VDD      0.038%     0.6%       0.46   clkbuf_5_3_0_clock_band_2_net_regs (151.44, 944.49)
    pca_channel  VSS      0.035%     0.6%       0.42   clkbuf_3_6_0_clock_band_1_net (525.84, 571.17)
    cunene_pca   VDD      0.426%     1.0%       5.11   u_chan2 (2295.24, 636.93)
    cunene_pca   VSS      0.363%     1.0%       4.36   u_chan1 (1377.16, 636.93)

The flat drop is far above the sum of the shares, because neither level's
run sees the other's grid (run record "Flat IR at the sign-off power").

The tap currents come from the top's sign-off IR run, scaled by 1.2519 to
1.25 times peak power. The heaviest taps are the south ones at W/2.

::

    rail  edge   near  point (um)              current (mA)   share
    VDD   south  W/2   (1822.00, 1.00)                51.18   26.8%
    VDD   all taps, scaled by 1.2519                191.23  100.0%
    VSS   south  W/2   (1848.00, 1.00)                49.80   26.0%
    VSS   all taps, scaled by 1.2519                191.21  100.0%

Release 1.4's drop map is no longer kept in the repository, and run record
"Hand-off reports of release 1.5" shows the current one.

2. Electromigration
===================

The worst layer of each level, against 60% of the technology LEF's DC limit
at 1.25 times peak power, is listed below with the top's TopMetal2. A
segment along a finger of a standard cell's supply pin is judged at the
summed width of that pin's fingers (run record "Electromigration at a
cell's supply pin").

::

    pca_channel  Metal1      0.147 mA/um    1.000    0.600    24%  PASS   VDD  (619.31, 1103.76) to (620.56, 1103.76), 0.44 um wide
    cunene_pca   Metal1      0.477 mA/um    1.000    0.600    80%  PASS   VSS  (1823.45, 1791.72) to (1823.71, 1791.72), 0.44 um wide
    cunene_pca   TopMetal2   4.249 mA/um   16.000    9.600    44%  PASS   VSS  (625.00, 25.00) to (633.00, 25.00), 10.00 um wide

3. Scan
=======

The top's 31 chains shift at 25 MHz (40 ns on both clocks), 29 on
``clk_core`` and 2 on ``clk_link``, all on the rising edge and none
inverted. Chains 0 to 15 are the four chains of each partition instance
(675 flops, 673 in the fourth), chains 16 to 28 hold 690 flops (686 in
chain 28) and chains 29 and 30 hold 425. The three flops more than in
release 1.3 are the core reset's ``clk_link`` synchronizer and the status
hold of the parser.

4. Clock tree arcs
==================

Each level's set check compares the clock tree arcs of every Liberty view
with the final database's register and SRAM clock pins, at each corner,
and passed on both levels (12 arcs of the partition and 24 of the top).
The slow lines of ``clk_core`` are given below::

    corner clock     side edge      view  database  tolerance        sink
    slow  clk_core  min rise     1.300     1.300      0.065  ok    u_correct.s1_base[3]_reg/CLK
    slow  clk_core  max fall     1.622     1.622      0.081  ok    u_input.slot_ticks[0]_reg/CLK
    slow  clk_core  min rise     2.336     2.336      0.117  ok    u_merge.entry[1401]_reg/CLK
    slow  clk_core  max rise     2.798     2.798      0.140  ok    u_merge.column_sum[0][11]_reg/CLK

The first two lines are the partition's and the last two the top's.

5. Open points
==============

- The tap currents are the top's sign-off run's, with each partition's
  power drawn at its supply pins, because the flat run writes no currents.
- The flat run feeds each tap at a 1 um point at the die edge. Fed at the
  whole tap pins it drops about 6 mV less on T17's VSS, so the point
  sources are the more pessimistic model.
