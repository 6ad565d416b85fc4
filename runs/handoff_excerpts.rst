=====================================
Hand-off reports of runs P16 and T15
=====================================

The hand-off set of runs P16 and T15 (commit 0a5c18f) was written again by
``make handoff-all`` from their final databases, with the scan description,
the electromigration tables, the IR drop report and the manifest that the
set now holds. The reports rest on the sign-off runs of both levels from the
``make signoff`` of 0a5c18f, on the electromigration checks of that run and
on its flat IR run of the assembled die. The lines below are the worst ones
of each report.

1. IR drop
==========

The flat run solves the assembled die at 1.25 times the peak workload power
(230.92 mW at the slow corner's 1.08 V) from the six TopMetal2 taps of each
rail. Both rails stay near a third of the 24 mV limit. The worst terminals
lie in the middle of the die, in the partitions' detector bands and the
south edge of the strip, farthest from both rows of taps.

::

    rail  part       drop (mV)  of 1.2 V     x (um)     y (um)   instance
    VDD   die             8.41     0.70%    2594.88    1084.86   u_chan2/FILLER_276_1548
    VDD   top             8.15     0.68%     984.00    1341.90   FILLER_25_2046
    VSS   die             8.45     0.70%     530.88    1050.84   u_chan0/FILLER_267_1040
    VSS   top             8.45     0.70%    2027.52    1353.24   FILLER_28_4222

Each level's own share at peak power, from its sign-off run, is listed
below.

::

    level        rail       drop    share  drop (mV)   worst terminal (um)
    pca_channel  VDD      0.085%     0.6%       1.02   hold6706 (450.92, 7.24)
    pca_channel  VSS      0.046%     0.6%       0.56   clkbuf_leaf_36_clock_band_1_net_regs (437.04, 577.95)
    cunene_pca   VDD      0.431%     1.0%       5.17   u_chan2 (2295.24, 653.94)
    cunene_pca   VSS      0.400%     1.0%       4.80   u_chan1 (1377.16, 653.94)

The tap currents come from the top's sign-off IR run, scaled by 1.2487 to
1.25 times peak power. The three south taps carry 72% of VDD and 75% of VSS,
because the partitions sit along the south edge.

::

    rail  edge   near  point (um)              current (mA)   share
    VDD   south  W/2   (1822.00, 1.00)                51.94   27.0%
    VDD   all taps, scaled by 1.2487                192.31  100.0%
    VSS   south  W/2   (1848.00, 1.00)                54.68   28.4%
    VSS   all taps, scaled by 1.2487                192.31  100.0%

The drop map of the die is shown below. Each bin of 12.2 um shows its worst
terminal, grey bins hold no cell terminal (SRAMs and the monitor
keep-out), and the partition outlines are drawn in black.

.. image:: ../doc/images/cunene_pca_ir_drop.png
   :width: 600

2. Electromigration
===================

The worst layer of each level, against 60% of the technology LEF's DC limit
at 1.25 times peak power, is listed below with the top's TopMetal2 taps.

::

    pca_channel  Metal1      0.220 mA/um    1.000    0.600    37%  PASS   VDD  (217.50, 628.15) to (217.71, 627.48), 0.26 um wide
    cunene_pca   Metal1      0.370 mA/um    1.000    0.600    62%  PASS   VDD  (1833.89, 1939.14) to (1833.93, 1939.47), 0.26 um wide
    cunene_pca   TopMetal2   4.645 mA/um   16.000    9.600    48%  PASS   VSS  (625.00, 25.00) to (633.00, 25.00), 10.00 um wide

3. Scan
=======

The top's 31 chains shift at 25 MHz (40 ns on both clocks), 29 on
``clk_core`` and 2 on ``clk_link``, all on the rising edge and none inverted.
Chains 0 to 15 are the four chains of each partition instance.

4. Open points
==============

- The tap currents are the top's sign-off run's, at 1.2 V with each
  partition's power drawn at its supply pins, because the flat run writes
  no currents. At the flat run's 1.08 V the same power would draw about
  214 mA a rail instead of 192 mA.
- Both sign-off run folders hold the verdict FAIL of their first runs (the
  partition's record check and the top's level check on it), which the
  manifest records. Their power and IR checks passed.
- The set was written from a checkout with uncommitted changes to 13 build
  inputs, which its manifest lists, and the partition's views were written
  again with them. The IR and electromigration reports do not read those
  inputs.
