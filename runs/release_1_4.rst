=============
Release 1.4
=============

Release 1.4 rests on ``make signoff`` of commit 57532df in a clean clone
with an empty build folder and nothing else on the machine, in a folder
beside the locked limits, so that the sign-off command's lock check ran.
The clone's path has 15 characters. It built the partition (P29) and the
top (T39), started at 04:08 and passed every step, 25 of 25, in
3 h 33 min::

    PASS  build_pca_channel            1401 s  make LEVEL=pca_channel VIEW_SOURCE=6_final final views layout-views
    PASS  build_cunene_pca             5648 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final final
    PASS  signoff_pca_channel           570 s  signoff run signoff/pca_channel.toml --out build/signoff/pca_channel
    PASS  signoff_cunene_pca           2369 s  signoff run signoff/cunene_pca.toml --out build/signoff/cunene_pca
    PASS  em_cunene_pca                 274 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-em
    PASS  scan_shift_cunene_pca         105 s  env SCAN_STAGE=6_final tests/scan/run.sh cunene_pca
    PASS  antenna_cunene_pca           1028 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-antenna-strict
    PASS  flat_ir                       408 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-ir
    PASS  handoff                       243 s  make VIEW_SOURCE=6_final handoff-all
    PASS  capture_cunene_pca            246 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final capture-sim
    PASS  flat_timing                   277 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-timing
    PASS  status_order                    9 s  make check-status-order
    PASS  reset_edge                      8 s  make check-reset-edge

The twelve steps not shown (electromigration, TM2.bR, trunk rule,
targets and scan shift of the partition, TM2.bR, trunk rule and targets of
the top, capture simulation of the partition, clock tree, four-state
simulation and line close) passed as well, each in under 100 s. The sign-off
command's verdicts were::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cunene_pca: 31 passed; not applicable: frozen, rebuilt, faults

Both record checks passed against the figures of P27 and T38 in
``runs/signoff.csv``. The commits after 57532df change only documents,
pictures and run records.


1. Builds
=========

P29 and T39 repeat the trial build's runs P28 and T38 (run record
"Release 1.4, trial build"), which were made in a working checkout whose
path has 10 characters. The files below were compared by MD5 sum.

==================================  ===========  ===========  ===========
File                                P27 / P28    T38          P29 / T39
==================================  ===========  ===========  ===========
``pca_channel/5_place.odb``         23b3c636                  23b3c636
``pca_channel/6_final.odb``         4be67871                  4be67871
``pca_channel_slow.lib``            dc8f419c                  dc8f419c
``cunene_pca/5_place.odb``                       ef7ef743     ef7ef743
``cunene_pca/6_final.odb``                       c3c1cda0     c3c1cda0
``cunene_pca/6_final.v``                         61690812     61690812
==================================  ===========  ===========  ===========

P29 is P27 byte for byte, since the partition does not change in
release 1.4. T39 is T38 byte for byte, as run record "Build path
dependence" leads one to expect of two checkout paths of at most 15
characters. The sign-off figures of P29 and T39 are therefore those of P28
and T38.


2. Repairs and own checks
=========================

Release 1.4 repairs two faults of the top's RTL and changes nothing else
in the design.

- The parser holds the packets behind a status request until the merge
  writes the request's record to the event FIFO or drops it there, since
  the packet error and the dropped count enter the record only then
  (interface specification, section 6.2).
- A ``clk_link`` reset synchronizer of ``rst_core_n`` (asynchronous
  assertion, synchronized release) clears ``link_rx_tready`` and stops new
  ``link_tx`` offers at the first ``clk_link`` edge after the assertion
  (interface specification, section 7).

Their benches ran in the ``make signoff`` with seeds 1, 2 and 3, each seed
at another phase of ``clk_link`` against ``clk_core``::

    summary status_order: 9 cases, 0 misses, link phase 8.631 ns, 5686 core cycles
    summary status_order: 9 cases, 0 misses, link phase 1.388 ns, 5689 core cycles
    summary status_order: 9 cases, 0 misses, link phase 5.972 ns, 5686 core cycles
    summary reset_edge: 12 cases, 0 misses, link phase 8.631 ns, 6439 link cycles
    summary reset_edge: 12 cases, 0 misses, link phase 1.388 ns, 6439 link cycles
    summary reset_edge: 12 cases, 0 misses, link phase 5.972 ns, 6437 link cycles

Both benches fail on release 1.3's RTL, and their faults targets catch
their faults (run record "Release 1.4, trial build", section 3). The
flat timing's capture mode times ``rst_core_n`` against ``clk_link`` as
well, and passes::

    summary capture slow setup 11.121 0.000 0 hold 0.131 0.000 0 recovery 11.121 removal 20.232
    summary capture fast setup 13.646 0.000 0 hold 0.036 0.000 0 recovery 13.646 removal 20.057

The new synchronizer's two flops are on the ``clk_link`` chains 29 and 30
(425 flops each, 424 in release 1.3), and the parser's status hold flop is
on chain 28 (686 flops, 685 in release 1.3).


3. Against release 1.3
======================

The table below sets release 1.4 against release 1.3. Power, IR drop and
electromigration are estimates at the typical corner.

=============================================  ======================  ======================
Figure                                         release 1.3 (P27, T37)  release 1.4 (P29, T39)
=============================================  ======================  ======================
partition setup / hold, worst corner           +0.399 / +0.036 ns      +0.399 / +0.036 ns
top setup / hold, worst corner                 +1.229 / +0.075 ns      +1.218 / +0.072 ns
flat setup / hold, die                         +0.399 / +0.036 ns      +0.399 / +0.036 ns
excepted endpoints, top                        288                     294
clk_core skew, slow / typ / fast               0.714 / 0.498 /         0.724 / 0.510 /
                                               0.378 ns                0.389 ns
clk_core insertion, slow / typ / fast          2.917 / 1.872 /         2.994 / 1.953 /
                                               1.305 ns                1.369 ns
clk_link skew / insertion, slow                0.323 / 1.213 ns        0.328 / 1.289 ns
clock slew at clock pins, typical              126.6 ps                131.3 ps
peak power, top / partition                    182.32 / 42.05 mW       183.28 / 42.05 mW
flat IR drop, VDD / VSS, worst node            20.32 / 17.91 mV        20.30 / 17.90 mV
electromigration, top Metal1                   0.486 mA/um (81%)       0.477 mA/um (80%)
electromigration, partition Metal1             0.147 mA/um (24%)       0.147 mA/um (24%)
strict antenna deck, worst ratio               203.9                   203.9
top synthesized cells of its own               20,046                  20,071
scan flops, whole block                        20,605                  20,608
=============================================  ======================  ======================

The six new excepted endpoints are the paths from the reset pins through
the new synchronizer to the two gated port registers, under the reset
pins' maximum delay. The top's worst Metal1 segment is the top row's VSS
rail at (1823.45, 1791.72), 2.85 um east and 7.56 um north of release
1.3's, and the cause of its use of 80% was not traced (review row R8). Besides the partitions'
gain SRAM inputs at 203.9, the strict antenna deck finds 200.6 on the
top's Metal3 net ``chan3_cfg_wdata[29]`` at ``u_port3.mid_data[42]_reg``,
inside the 220 that may stand with a written reason. The kit's own deck in
the sign-off runs passes both.


4. Release and record runs
==========================

``signoff run --release`` was run on both levels of this build in the clone
of the ``make signoff``, after the ``make signoff`` had ended, side by side,
and passed with the lock check run::

    SIGNOFF PASS pca_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cunene_pca: 31 passed; not applicable: frozen, rebuilt, faults

The partition's figures were written to ``runs/signoff.csv`` by a whole
run with ``--record`` on the same build, beside the top's release run::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pca_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

They equal P27's, so the partition's lines of ``runs/signoff.csv`` are
unchanged.

The top's record run, a whole run with DRC, ran after the release runs
with only the test command beside it::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cunene_pca: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures equal T38's, so the top's lines of ``runs/signoff.csv`` are
unchanged as well.

The test command passed from a clean clone of commit 05f894a with an empty
home folder (``env -i`` with only ``PATH`` and ``HOME``) in 9 min 42 s,
while the top's record run shared the machine.


5. Hand-off and documents
=========================

The hand-off set was written by the ``make signoff`` (step ``handoff``)
from the final databases, and its manifest names commit 57532df and finds
no change to the build inputs. Run record "Hand-off reports of release
1.4" gives the worst lines of its reports. The integration notes, the pin
table (from the top's LEF, SHA-256 02f5f46b08bd, unchanged from release
1.3), the IR drop map and the picture of the placed top were made from
this build's files, the picture by the flow's ``picture`` scripts on T39's
placed database. The partition's picture was not drawn again, since P29's
placed database is P27's.


6. Not checked
==============

The sign-off runs leave out the kit's extra DRC rules and density for a
design of over 10,000 cells. The SRAMs were not checked inside. ``make
signoff-faults`` was not run on this build. The mutant draw of the top's
sign-off run left survivors 3, 96 and 106, and that of the partition the
ones listed in run record "Bench and mutants, a32d043".
