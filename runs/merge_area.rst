=====================================
Merge area and the result store
=====================================

The top of release 1.1 (run T20) holds 990,965 um2 of standard cells at
placement, and the merge's result queues and row store take 63% of it. This
record measures the top by unit, derives the saving of each candidate from
the interface specification before it was built, and gives the result of the
one that was built (run T21).


1. Area by unit
===============

The figures come from ``flow/scripts/unit_area.tcl`` on each run's placed
database. Flops, clock gates and named cells go to the unit that their name
gives. The mapper's own cells carry no hierarchy in their names, so each goes
to the units of the flops, macro pins and ports that it drives, through other
unnamed cells and repair buffers, split evenly where it drives more than one
unit (675 of 18,332 in T20). The table below gives T20.

::

    Standard-cell area of cunene_pca by unit, from build/cunene_pca/5_place.odb

      unit                      cells    flops   area (um2)   share
      merge queues              10682     5252     427651.2   43.2%
      merge row store            3620     3072     198606.0   20.0%
      merge, rest               11093      705     148885.0   15.0%
      parser                      245       84       7068.5    0.7%
      tick generator              635      159      15168.3    1.5%
      event FIFO logic            518      243      18052.8    1.8%
      inbound link               1556      659      50959.4    5.1%
      outbound link               332       68       7099.4    0.7%
      partition ports             808      780      50231.2    5.1%
      reset synchronizers           4        4        254.0    0.0%
      repair buffers             7154        0      55471.7    5.6%
      tie cells                  1587        0      11517.8    1.2%
      total                     38234    11026     990965.4  100.0%

A queue entry costs a scan flop (63.5 um2), a data select (18.1 um2) and a
share of its clock gate, about 81 um2 a bit, and a row store bit about
65 um2.


2. Candidates
=============

2.1 Queue depth
---------------

The plan sized each result queue for 14 beats in a row and 16 in a slot,
with the round robin serving a queue at least every fourth cycle, so that at
most 12 wait. The interface specification allows more. A release stalled by
idle count cycles lets the next tick wait as pending; a framing error on beat
7 ends the sample as the release ends, so the pending tick is applied at the
next beat and its release follows at once; a second framing error on beat 7
and a third tick that arrives in the 8 cycles before the next sample start a
third release right behind it. The third tick is the second later tick of
the first line, so the late-line rule drops that line's last beat. A
simulation of the partition RTL alone with a tick every 256 cycles and the
stall at 493 cycles gave this line of result beats::

    1509 .. 1515   tag 1 groups 0 to 6   (group 7 dropped as late)
    1517 .. 1524   tag 2 groups 0 to 7
    1525 .. 1532   tag 3 groups 0 to 7

That is 23 beats in 24 cycles. With all four channels busy, a queue served
every fourth cycle keeps about 17 of them waiting, so the queue must grow to
at least 18 entries (about +53,000 um2), not shrink. The candidate was
dropped, and release 1.1's 16 entries can lose a beat under this input
(section 4).

2.2 Line buffers
----------------

Tick L+2 closes line L at most 80 cycles after it leaves the generator, the
line's records take at most 37 cycles after the close, and tick L+3 leaves
256 cycles after tick L+2. Three buffers therefore hold every line that can
be open or waiting to be written, against four. Used in turn, they save a
quarter of the row store and of its reads, about 65,000 um2 (6.6%), with
the queues unchanged.

2.3 Result store without queues
-------------------------------

A queue exists only because the engine merges one row a cycle. If each
channel's beat is written straight from its port register into an entry of
its own, one for each buffer, channel and column group, no beat ever waits,
and the merge of the four channels moves to the record builder, one column a
record. The store holds 3 x 4 x 8 entries of 76 bits (hits and sums), 7,296
scan flops with no data select, about 467,000 um2 with their clock gates,
against 775,000 um2 for the queues, the row store and the engine. With about
100,000 um2 for the builder's column read and ranking, the estimate was a
saving of about 208,000 um2 (21%), and this candidate was built.


3. Result
=========

The store is built as estimated, with its assertions in the RTL
(``buffer_written_out``: an open line never finds its buffer still taken;
``beat_filed_once``; ``group_once``; ``pick_one_hot``). Completion is seen
three cycles after a channel's last beat, where the queue and the engine took
it before, so lines close in the same cycle as in release 1.1. The first
placement read the picked column through a one-hot select fanned out to 304
entries and ranked it in the same cycle, and left 0.053 ns of setup there.
The column is now read in a cycle of its own, so every record leaves one
cycle later than in release 1.1, well inside the record windows of the
interface specification. The locked bench passes unchanged, 16 of 16.

The table below compares the placed databases.

=============================  ===============  ===============
Figure                         T20              T21
=============================  ===============  ===============
standard-cell area (placed)    990,965 um2      779,735 um2
flops of the top               11,026           9,776
merge, all units               775,142 um2      575,403 um2
worst setup at placement       +0.522 ns        +0.322 ns
=============================  ===============  ===============

The area falls by 21.3%.


4. Release 1.1 under the burst
==============================

``tests/merge_burst`` is a bench of its own, written from the interface
specification and listed as an extra bench of the top's sign-off
configuration. After the fill it runs four rounds in which all four
channels deliver such bursts at once, each channel's first beats going to
other rows than its neighbours', and checks every record against the
reference model. The densest burst that one channel can deliver is n beats
in n cycles up to 16, n - 1 up to 25, and 24 beats in any window of 25 to
266 cycles.

Release 1.1's RTL fails in every run, in the first round::

    BENCH FAIL burst: record stream differs from the model: seen event line 46
    zone 255 col 24 mask d peak ch3 sum 5156, expected event line 46 zone 255
    col 24 mask f peak ch3 sum 5156 (core cycle 15017)

A probe of the queues, not kept in the bench, saw three beats refused in
that round (queue 1 at cycle 14400, queues 0 and 1 at 14401). Four bursts of
23 beats one cycle apart do not break release 1.1, because the heads of one
row join and the queues peak at 12; the failing rounds reach the same rows
at different queue depths. The result store passes every run, with rounds
of 86 to 93 beats in 26 to 30 cycles. ``make check-burst-faults`` runs the
bench on a copy of the RTL that loses a beat once its channel has sent 16 in
the 23 cycles before, and every run fails on the record stream.

The top's mutant check draws one survivor in the new logic, mutant 96
(``build_buffer`` bit 1 stuck at 0 at the adder's input). The adder is used
only while ``build_buffer`` is 0 or 1, so the mutant changes nothing, and
its proof did not finish in the command's time. The bars still pass: 93.3%
of all mutants and 90.0% of the control mutants are caught by the design's
own bench.

5. Routed runs
==============

T21 is the first routed build of the result store (commit 50ea3e7). Its
ECO's first round left 0.014 ns of setup on the tick generator's slot-end
path, from the product through the phase sum to the 20-bit line counter,
with every other path at 0.34 ns or more::

    tick_line[16]_reg/D (sg13g2_sdfrbpq_1)    9.30    9.29    0.01 (MET)
    tick_line[14]_reg/D (sg13g2_sdfrbpq_1)    9.29    9.23    0.06 (MET)

The product is complete 238 cycles before the slot ends, so the tick
generator now registers the next phase, tick and line number in the cycle
after the multiply (commit e1cf50e), and the ports see the same ticks. T21
ended at +0.153 / +0.080 ns. Its sign-off run passed DRC, LVS, antennas,
the grid, IR drop and power (180.99 mW) on the shorter die, but its RTL,
level and record checks fail: the synthesis of the new tick generator was
written into the same build folder while the run read it, and the level
and record checks compare against the partition report and release 1.1's
figures. T21's logic figures are therefore not used.

T22 (commit 6ff0fcc) adds the tick generator's change. Its first ECO round
stopped in the clock moves, because a leaf that two other leaves had been
moved under, behind delay buffers, was itself moved after them, and the
shift of arrivals below it met a delay net of that round. The ECO now skips
such nets (commit 6ff0fcc).

T22's ECO ended at +0.745 ns of setup at slow. Its sign-off run passed 28
checks and failed the clock check on three items::

    fail port_skew/func/slow_1p08V_125C/clk_core: 0.53811 ns (at most 0.5),
         tick_scale[6]_reg/CLK at 3.024, mean 2.486; 1 of 42 port registers over
    fail slew/func/typ_1p20V_25C: 196.63 ps (at most 150), beat_data[7]_reg/CLK;
         3 of 9813 pins over
    fail slew/shift/typ_1p20V_25C: 196.63 ps (at most 150), beat_data[7]_reg/CLK;
         3 of 9813 pins over

The second ECO round had moved three ``beat_data`` sinks 150 to 210 um onto
the net of a delay chain that the first round had built for one pin. They
ended 0.22 ns later than estimated, at 0.308 ns of slew at slow, and the
pad-only third round only reports such pins. The same round left the
``tick_scale`` registers at 3.17 ns, the first of which, at the start of a
scan chain, also holds the worst hold, +0.023 ns at fast from
``scan_in[25]``. A delay chain's nets now take no moved pins (commit
dad766f), and T23 is T22's routed database with the ECO run again on that
change.

The table below lists T22's figures beside release 1.1's.

=====================================  ===================  ===================
Figure                                 T20 (release 1.1)    T22
=====================================  ===================  ===================
top standard-cell area, placed         990,965 um2          782,625 um2
top setup / hold, sign-off             +0.251 / +0.080 ns   +0.745 / +0.023 ns
peak power                             183.97 mW            181.80 mW
flat IR drop, VDD / VSS                20.64 / 20.11 mV     20.20 / 17.82 mV
electromigration, top Metal1           0.407 mA/um          0.489 mA/um
strict antenna, worst ratio            205.0                198.8
sign-off checks                        30 passed            28 passed, clocks
                                                            failed
=====================================  ===================  ===================

T23's ECO ended at +0.713 / +0.080 ns. Only the sign-off command's clock
and slack checks and the flat clock check were run on it. The first two
pass: clock-pin slew 130.7 ps at typical, port skew 0.173 ns, third-round
branches left late 24 against T22's 327. The flat check fails::

    clk_core over 19780 sinks:
      earliest arrival         2.174 ns  u_merge.entry[3356]_reg/CLK
      latest arrival           3.026 ns  u_merge.entry[2506]_reg/CLK
      skew                     0.852 ns  limit 0.8 ns, goal 0.75 ns

The latest entries sit behind a repeater that the second round's slew pass
added, and the earliest under a gated branch that the pad-only round does
not pad, so the next change belongs in those two passes of the clock ECO.
DRC, LVS and the other checks were not run on T23.

