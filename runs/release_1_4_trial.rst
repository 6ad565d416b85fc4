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

4. Trial build
==============

P28 is the partition built at commit ff0b04e in a working checkout whose
path has 10 characters. Its final database equals P27's (4be67871), and
its sign-off run gave::

    SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

T38 is the top built from the RTL of commit 2c4dfa7 on P28 in the same
checkout, beside the locked limits, so the lock check ran. Its sign-off
run passed every check but the record::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 294, recorded as 288 (within 0.02)
    SIGNOFF FAIL cunene_pca (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The six new excepted endpoints are the paths from the reset pins through
the new synchronizer to the two gated port registers, under the reset
pins' maximum delay. ``signoff run signoff/cunene_pca.toml --record
--only size,placement,routing,power,timing`` then wrote T38's figures to
``runs/signoff.csv``. The electrical check passes while the flow's own
report lists six drivers over a fanout of 8 (17 at most), because those
loads are antenna diodes, which the check leaves out.

The own checks of ``make signoff`` that follow the builds ran on P28 and
T38 in parallel streams in the same checkout, with the step list of
``flow/scripts/signoff.sh``. Every one passed except the flat timing::

    FAIL flat timing capture slow: 2 reset pins without recovery or removal
    FAIL flat timing capture fast: 2 reset pins without recovery or removal

The two pins are the reset inputs of the new synchronizer, which
``rst_core_n`` drives straight in test mode. The capture constraints timed
that pin only against ``clk_core``, so the flops of ``clk_link`` had no
recovery or removal check. ``constraints/cunene_pca_capture.sdc`` now
times the pin against ``clk_link`` as well, with the same falling-edge
rule as the link reset. The hand-off set and the flat timing were then run
again on the same databases (section 5).

The table below sets T38 against T37, the top of release 1.3.

=====================================  ====================  ====================
Figure                                 T37                   T38
=====================================  ====================  ====================
top setup, slow / hold, fast           +1.229 / +0.075 ns    +1.218 / +0.072 ns
flat setup, slow / hold, fast          +0.399 / +0.036 ns    +0.399 / +0.036 ns
clk_core insertion / skew, slow        2.917 / 0.714 ns      2.994 / 0.724 ns
clk_link insertion / skew, slow        1.213 / 0.323 ns      1.289 / 0.328 ns
top power, peak workload               182.32 mW             183.28 mW
flat IR drop, VDD / VSS                20.32 / 17.91 mV      20.30 / 17.90 mV
electromigration, top, Metal1          81% at (1820.60,      80% at (1823.45,
                                       1784.16)              1791.72)
strict antenna deck, worst ratio       203.9                 203.9
top utilization (strip less keep-out)  53.9%                 53.9%
synthesized cells of the top's own     20,046                20,071
=====================================  ====================  ====================

In T38 the strict antenna deck also finds 200.6 on the top's Metal3 net
``chan3_cfg_wdata[29]`` at ``u_port3.mid_data[42]_reg``, 0.3% over the
deck's 200 and inside the 220 that may stand with a written reason. The
kit's deck in the sign-off run passes it.

5. Capture constraints
======================

With the core reset pin also timed against ``clk_link`` in capture, the
flat timing gave::

    PASS flat timing capture slow
    PASS flat timing capture fast

and every other mode passed as before. The clk_core flops are now also
checked from the pin's ``clk_link`` arrival under the crossings' 20 ns
bound, which gives the lower recovery slack of 11.121 ns (``u_chan3``, was
12.355 ns). ``make handoff-all`` wrote the hand-off set again with the new
capture constraints before that run.

6. Not run
==========

P28 and T38 were built and checked in a working checkout, and the steps
ran in parallel streams, not in the script's order. ``make
signoff-faults`` was not run; the new benches' faults targets were, and
each catches its fault. The mutant draw and the coverage of the top ran
in the top's sign-off run and in CI. The release build, ``make signoff``
of the release commit in a clean clone, is described in run record
"Release 1.4".
