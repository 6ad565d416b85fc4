==========================
Bench and mutants, a32d043
==========================

``signoff run signoff/cunene_pca.toml --only lock,design,bench,mutants`` and
the same for ``pca_channel``, each with its own output folder, on the RTL and
bench of commit a32d043. The partition is tested where it stands, as
``dut.u_chan0`` to ``dut.u_chan3`` of the top's bench.

1. Results
==========

The figures of both runs are listed below.

=====================  ====================  ====================
Figure                 cunene_pca            pca_channel
=====================  ====================  ====================
bench items            16 of 16              15 of 15
mutants, all           26 of 30 (bar 26)     29 of 30 (bar 26)
mutants, control       18 of 20 (bar 14)     17 of 20 (bar 14)
check time             about 7 minutes       about 5.5 minutes
=====================  ====================  ====================

The twelve runs take 11.1 s together, ``test=reconfig`` (3.7 s) and
``test=stall`` (2.3 s) the longest. ``FIGURE sample_cycles 256`` comes from
``test=workload``.

2. Changes that decided it
==========================

The first pass (``bench_first_pass``) failed ``test=reset_link`` on the
dropped count. The model put every record of a line at the cycle the line
closed, while the merge offers them one a cycle about 19 cycles later, so 17
records fell in the flush window after the link reset. The model now gives
each record a window in which it can be offered and bounds the records that
the flush refuses; the run shows 18 dropped against a model range of 13 to
24. A copy of the RTL that counts each drop twice failed with "dropped 36,
expected 13 to 24".

The first mutant draw at the top caught 21 of 30. Tests were added inside
the existing runs for the zone code, a single dead-time segment, a DETECT
write during a release, each packet error alone, the STATUS_CLEAR decode, a
release across 61 short samples, the idle counter at about 600 cycles, a
late line in each of the four slots and sticky bits set before a core
reset. A model comparison that copied its candidates every cycle had taken
``test=reconfig`` to 143 s; it now compares after a fork or every 64 cycles.

3. Survivors
============

The survivors that no test at the ports can reach are listed below with the
reason.

=====================  =============================================================
Mutant                 Reason
=====================  =============================================================
top 3                  ``status_count`` only delays a status record, whose time the
                       ports do not fix
top 15                 the link leaves reset one ``clk_link`` edge sooner; the
                       specification sets only an upper limit
top 29, top 30         a haze bank without reset is loaded by line 33 after every
                       enable before it is used (29 in the draw of run T13)
top 105, channel 92    pipeline valid flops without reset are cleared by the first
                       clock while their reset input holds
channel 95             group 0 with no word occurs only between lines
top 102                differs only if a release runs past the next applied tick
channel 26             the slots are taken in the order 0, 3, 2, 1, a renaming of
                       four identical slots that all reset alike, so no port differs
=====================  =============================================================

Top 23 (a merge queue eight entries deep; six is the deepest seen) might be
reached by a longer test and was not attempted. Channel 109 is caught by the
late-tail case of commit ef55af3 (section 4). Review row O3/L5 asks for the boundary to be
swept in every cycle; the bench sweeps it in steps of 4 cycles.


4. Late line tails
==================

Channel mutant 109 holds bit 1 of the slot counter's input at 1, so a
channel uses two of its four line slots and takes a slot again one line
after its last use. It shows only when a tick is taken while the last result
beats of the slot's earlier line are still in the detector. ``test=framing``
now starts with 20 rounds in which every channel releases groups 0 to 5 of
line L in a 6-beat sample, waits for tick L+1, releases groups 6 and 7 in an
8-beat sample whose last beat is captured between 6 cycles after and 13
cycles before the slot of tick L+2, and applies L+1 at the next beat. Stage
31 of L is bright, so a tail beat filed under L+2 raises L+2's peak sums.

The model used to drop a late line whole, while the interface specification
(section 4.6) drops only the result beats that leave in the third cycle
after the second later tick or later, and keeps the line's earlier beats.
No earlier run reached the difference. The model now times each result beat
as the interface specification's port timing gives it, drops beats by that
rule, and lets the merge file a partial line. The unchanged design passes
every run with it; with the old model the new case failed on the design as
specified (``seen event line 37 ... mask f ..., expected ... mask e``).

With mutant 109 written into the RTL by hand, ``test=framing`` fails with
``seen event line 39 zone 255 col 20 mask e peak ch1 sum 765, expected ...
sum 100``, and with the mutant in channel 0 alone it fails at the tails
from -3 to 4 and passes at the other twelve. The partition's mutant check in
a clone with the case gave 29 of 30 over all modules and 19 of 20 in control
logic (was 18), with 26 and 92 left, as listed above. ``test=framing`` takes
0.66 s against 0.43 s, and the twelve runs about 9.6 s together.

