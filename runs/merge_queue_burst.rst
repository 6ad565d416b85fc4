=====================================
Merge queue and the result burst
=====================================

The bench was extended toward the coverage bars with cases written from the
interface specification. One of them, in the ``gains`` run, stops each channel
in turn for one slot just after the first words of a release and then cuts
its sample after beat 7. That channel then sends 14 result beats in a row,
the rest of the cut release and the next one, while the other three send the
next line. The run failed at both levels:

::

    BENCH FAIL gains: record stream differs from the model: seen event
    line 115 zone 255 col 13 mask 8 peak ch3 sum 5656, expected event
    line 115 zone 255 col 12 mask 1 peak ch0 sum 1166 (core cycle 32377)

A probe of the merge showed channel 0's result queue at its 8 entries at
cycle 31937, and the next beat (tag 3, group 3) was dropped by
``push = in_valid && !full`` in ``pca_merge_queue``. The interface
specification lets the merge drop nothing that a channel delivered, so the
RTL was at fault, not the case.

Fix
===

A channel sends at most 16 beats within one slot, the rest of one release
and a whole one, and the merge's round robin pops its queue at least every
fourth cycle, so at most 12 beats wait. The queue now holds 16. The merge
closes a line at the second tick after it only once a full queue could
have drained, so that wait grows from 48 to 80 cycles, and the
specification and the model follow (record offer window after a tick close
80 to 96 cycles). The top grows from 8,401 to 11,026 flops, and its strip
from 533 to 650 um.

=================================  ===================  ===================
Check                              before (f1ecbdd~2)   after (ab58d3e)
=================================  ===================  ===================
top bench (16 items)               15 pass, ``gains``   16 pass
partition whole run                bench, gate          28 pass, record
                                   simulation, cover-   only (pending row)
                                   age, mutants fail
=================================  ===================  ===================

The partition's mutant check still reports three survivors: 26 and 109 in
``u_input.next_slot`` (the order and the number of line slots that a channel
uses), and 92 (``u_accum.s3_valid`` never reset). A slot order is not seen at
the ports. A register that loads a defined value on the first edge after
reset is not seen with the specified minimum reset. Mutant 109 would need a
tick taken within about 8 cycles of a release's last word, which the bench
cannot place exactly, so it stays a listed weakness of the bench.
