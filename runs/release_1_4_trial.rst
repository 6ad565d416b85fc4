========================
Release 1.4, trial build
========================

Release 1.4 repairs two faults of the top's RTL that were seen at the ports
of release 1.3. The partition is unchanged. This record covers the repair,
its tests and the trial build of the top on release 1.3's partition.

1. Status record and a later packet error
=========================================

A status request followed in the next ``clk_link`` cycle by a packet with an
unknown opcode gave a record with packet error 1, and the next request's
record 0. The merge took the request in the cycle of ``status_taken``, and
the parser released its hold on the next edge, so it could take the next
header one cycle later. The record reaches the event FIFO three cycles after
``status_taken``, and only then is the packet error put into it and
cleared. An error header taken in between set the bit before the write read
it, and the clear at the write removed it. The first run of bench
``tests/status_order`` on release 1.3's RTL gave::

    BENCH FAIL status_order: record differs from section 6.2: with the unknown opcode behind the request, the first record gives 1, expected 0 (core cycle 1158, 8710000)
    BENCH FAIL status_order: record differs from section 6.2: with the unknown opcode behind the request, the second record gives 0, expected 1 (core cycle 1158, 8710000)

The parser now holds the packets behind a request until the merge writes or
drops the request's record (``status_written``), and the merge no longer
sees the request once it has taken it. Only a written record clears the
packet error and the dropped count, as before. A record dropped at a full
event FIFO ends the hold too, which the review of the repair asked for
(row F1), and the bench has a case for it.

2. Beats taken after a core reset
=================================

With ``link_rx_tvalid`` held high and ``rst_core_n`` asserted 2 ps after a
``clk_link`` edge, beats were taken at the next three edges. The link side
saw the core reset only through the two-stage request synchronizer of the
flush handshake, and ``link_rx_tready`` is a port register, so it fell one
edge after the synchronizer's second stage, and a late first stage gave a
fourth beat. New offers on ``link_tx`` followed the same path. Bench
``tests/reset_edge`` on release 1.3's RTL::

    BENCH FAIL reset_edge: link ports differ from section 7: link_rx, core reset 0.002 ns after an edge, 3 beats taken after the assertion, expected 1 (link cycle 97, 974000)
    BENCH FAIL reset_edge: link ports differ from section 7: link_tx, core reset 0.002 ns after an edge, 2 records newly offered after edge 1 (link cycle 2038, 20394000)

A third reset synchronizer, clocked by ``clk_link``, now takes
``rst_core_n``. Its output gates the D inputs of ``link_rx_tready`` and
``link_tx_tvalid`` alone, so both fall at the first ``clk_link`` edge after
the assertion. An asynchronous clear of the two port registers would stop
the beat at that edge too, but it would let the port change between edges,
where the host and the link side can see different values at the next edge
and disagree on whether a beat ending a packet was taken. The packet state
that decides the discard after the flush would then be wrong. The gated
registers change only at clock edges. The reset pins' 3 ns maximum delay
bounds the path, so an assertion 3 ns or more before an edge takes effect
at that edge.

3. Tests
========

Both benches run in ``make signoff`` and CI, with a faults run each on a
copy of the RTL with the fault put back. On the repaired RTL::

    STATUS ORDER PASS   (seeds 1 to 3, 9 cases each)
    RESET EDGE PASS     (seeds 1 to 3, 12 cases each)

On release 1.3's RTL (commit ff0b04e) both fail in every seed. The
full-FIFO case of ``tests/status_order`` passes on release 1.3 as well,
since the fault does not touch it; it fails on a copy whose hold waits for
a stored record and on one whose dropped record clears the count. The
locked bench passed 16 of 16 items on the repaired RTL, and the top's
mutant run (``signoff run signoff/cunene_pca.toml --only
lock,design,bench,mutants,coverage``) passed with survivors 3, 96 and 106,
which are the kinds listed in run record "Bench and mutants, a32d043"
(106 is a pipeline valid flop without reset, as 105 was in that draw).
