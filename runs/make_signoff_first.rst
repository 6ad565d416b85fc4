=======================================
First make signoff from a clean clone
=======================================

``make signoff`` was run once in one piece, from a clean clone of commit
5ed892f with an empty build folder, on 15 cores shared with other runs. It
rebuilt the partition (run P12) and the top on P12's views (run T9) from the
committed files to GDS, ran the sign-off command on both levels and then
every project check. It took 3 h 02 min of wall time and ended with a
failing summary:

::

    PASS  build_pca_channel            1625 s
    PASS  build_cunene_pca             3725 s
    FAIL  signoff_pca_channel           552 s
    FAIL  signoff_cunene_pca           3461 s
    PASS  handoff_pca_channel            21 s
    PASS  handoff_cunene_pca            201 s
    PASS  em_pca_channel                 88 s
    PASS  tm2_pca_channel                 3 s
    PASS  trunk_pca_channel               6 s
    PASS  targets_pca_channel             1 s
    PASS  scan_shift_pca_channel          6 s
    FAIL  em_cunene_pca                 299 s
    PASS  tm2_cunene_pca                  6 s
    FAIL  trunk_cunene_pca               33 s
    PASS  targets_cunene_pca              3 s
    PASS  scan_shift_cunene_pca         116 s
    PASS  flat_timing                   228 s
    FAIL  clock_tree                      0 s
    PASS  flat_ir                       549 s
    PASS  fourstate                      20 s

Findings
========

The rebuilt partition is not the layout of run P11, because placement and
routing do not repeat exactly from one build to the next (P12's routed
database differs from P11's, with the same settings). Its sign-off run
failed on one pin:

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst
         u_accum.u_acc_lo.u_macro/A_DIN[28] 0.6285 ns (at most 0.5952)
    SIGNOFF FAIL pca_channel (not signed off): 27 passed; failed: electrical

The SRAM input sits behind a hold delay cell that the ECO placed after its
slew repair, so no step looked at that pin again. The partition now runs
two ECO rounds, so that the second one sees the first one's hold cells on
extracted wires. Run P13 (P11's routed database through the two-round ECO
of commit cc15ca8) passes the whole sign-off run, SIGNOFF PASS with 28
checks; its second round found nothing to change there.

The top (T9) failed ``levels`` because P12 failed, and kept size, clocks and
electrical open with the same causes as run T6: the cell count, the clock
slew on long leaf wires (365.71 ps at typical, 7 pins), the FIFO SRAMs'
read data (77.22 fF against 64 fF) and the two gated roots of fanout 16.
Setup and hold passed at every corner and mode. The project's checks found
the same three top misses as on T6: the skew across the hierarchy (0.845 ns
at slow), a Metal1 segment on two trunk nets, and the electromigration
check's undecided via-stack segments. The flat IR run passed (8.46 mV VDD,
8.47 mV VSS against 24 mV at 232.84 mW).

Every step ran and reported, and the failing summary made the command fail,
as it must. The fixes for the top's misses are in the ECO stage of the run
record "Top clock and timing ECO" and in the electromigration check of
commit 9f2eb6a. ``make signoff`` has not yet run on those commits.
