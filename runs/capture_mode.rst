=============================================
Capture mode
=============================================

Capture holds ``scan_en`` at 0 and ``test_mode`` at 1. ``test_mode``
bypasses both reset synchronizers, so in capture every flop of the top and
the partitions is reset straight from ``rst_core_n`` or ``rst_link_n``. The
release had neither timing nor simulation in this mode. Capture is now a
third session of the flat timing (``constraints/cunene_pca_capture.sdc``),
and ``make capture-sim`` simulates one capture on the final netlist of each
level. Neither changes the flow's own modes, so no stage was rebuilt, and
every figure below is from the final files of P20 and T20 with the
hand-off SPEFs.

1. Timing
=========

Both clocks run at the 40 ns shift period, and each reset is timed against
its own clock with the budget of the north inputs. The functional mode's
bound and false hold path on the reset pins do not hold here and are left
out. A first session counted each reset's budget from the rising edge, as
for the data inputs. It passed at slow with 0.082 ns of removal and failed
at fast on the link synchronizer's own two flops::

    top          641     33.632     -0.013  rst_core_n -> tick_line[7]_reg/RESET_B; u_link_reset.reset_stage[1]_reg/RESET_B
    FAIL flat timing capture fast: hold WNS -0.013 ns on 2 endpoints; reset removal -0.013 ns at u_link_reset.reset_stage[1]_reg/RESET_B

Those flops sit one input buffer (0.061 ns) from the pin, and their clock
arrives 0.089 ns after the mean arrival that the budget counts from. A
release at the capture edge is a race that no pattern may rely on, so a
pattern that tests a reset moves it only while the clock is low, and the
constraints count the reset budgets from the falling edge. Recovery is then
checked against the next capture edge and removal against the last.

Every reset pin that is not tied is checked, and each is released from a
die pin::

    tied inactive: 16109
    released from the die pin rst_core_n: 5614
    released from the die pin rst_link_n: 95

The sessions' summaries are listed below, with the functional and shift
figures of the same files for comparison. Setup counts recovery, and hold
counts removal.

==========  =============================  =============================
Mode        slow: setup / hold (ns)        fast: setup / hold (ns)
==========  =============================  =============================
func        +0.251 / +0.112                +2.411 / +0.024
shift       +17.905 / +0.112               +19.238 / +0.024
capture     +10.187 / +0.112               +13.563 / +0.024
==========  =============================  =============================

The reset figures are listed below.

=================================  ================  ================
Figure (ns)                        slow              fast
=================================  ================  ================
func recovery / removal            1.751 / 0.903     5.203 / 0.333
capture recovery / removal         10.187 / 20.001   13.563 / 19.949
capture, budget from the rising    30.116 / 0.082    33.553 / -0.013
edge (first session)
=================================  ================  ================

``make check-flat-timing-faults`` now runs three capture cases at slow as
well, each caught for its reason::

    capture_reset_hold caught: FAIL flat timing capture slow: no reset pin with a clocked recovery and removal check; 5709 reset pins without recovery or removal
    capture_bypass_off caught: FAIL flat timing capture slow: 5705 reset pins released by another startpoint than rst_core_n rst_link_n
    capture_link_removal caught: FAIL flat timing capture slow: hold WNS -0.418 ns on 2 endpoints; reset removal -0.418 ns at u_link_reset.reset_stage[1]_reg/RESET_B

2. Simulation
=============

The bench shifts zeros through every chain, fills every SRAM with random
words, loads random bits, lowers ``scan_en``, pulses one clock and unloads.
The top gets a ``clk_core`` pattern and a ``clk_link`` pattern, the second
loaded while the first unloads. A flop's expected state is read from its
pins before the edge: its D pin where its clock pin rises, its loaded state
where a clock gate or the other domain leaves the pin low. Every flop is
compared right after the pulse and again in the unload.

============  ========  ==========  ===========  =====  ==========  =========
Level         Pattern   Compared    Took edge    X      Mismatches  Run (s)
============  ========  ==========  ===========  =====  ==========  =========
pca_channel   clk_core  2,698       1,610        0      0           8
cunene_pca    clk_core  21,818      9,653        0      0           290
cunene_pca    clk_link  21,818      192          0      0
============  ========  ==========  ===========  =====  ==========  =========

The top's run took 406 s with the flat sessions sharing the machine, and
each bench compiles in 12 s or less. A first trial filled the SRAMs before
any shift, and 13 flops of ``u_chan2/u_accum.captured`` came out X,
because the accumulators had taken writes of unknown data while the chains
filled. The shift of zeros first removes them.

``make capture-sim-faults`` ties the SCE pin of one flop high in a copy of
the level's netlist, a flop that took the edge with D and SCD apart in the
good run, and the run fails on that flop alone, at both levels::

    CAPTURE state mismatch, pattern 0, flop beat_counts[5]_reg: captured 1, expected 0 (D 0, SCD 1, SCE 1, RESET_B 1, edge yes)
    CAPTURE state mismatch, pattern 0, flop chan3_tick_tag[0]_reg: captured 0, expected 1 (D 1, SCD 0, SCE 1, RESET_B 1, edge yes)

3. Not checked
==============

Capture was timed at slow and fast only. A pattern that pulses both clocks
at once is not covered, because the crossings carry no hold check. The
simulation has no delays and one seed, and the sign-off command does not
time capture, since it is not among the flow's modes. The capture
constraints are not in the hand-off set.
