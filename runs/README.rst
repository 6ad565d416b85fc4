==================
Cunene-PCA runs
==================

Each row below is one run of the flow, with the stage it reached and its
figures. Setup and hold are at slow_1p08V_125C in ``func`` with 5% derates
and the specified uncertainty; before the clock tree the clocks are ideal and
hold is not yet repaired. For a routed run the figures are the sign-off
command's. Overflow and DRC count need routing, so a placed
run shows them as not reached (n/r). The area is the die. Runs that decided
something have a record, named in the last column.

=====  ==========  ===========  =========  ========  =========  ========  ========  =====  ======================  ========================
Run    Commit      Level        Stage      WNS (ns)  TNS (ns)   Hold      Overflow  DRC    Die (um)                Record
=====  ==========  ===========  =========  ========  =========  ========  ========  =====  ======================  ========================
P1     e6ce87c     pca_channel  placement  +0.269    0.000      -0.546    n/r       n/r    790.08 x 1,213.38       partition_outline
P2     fb88d7c     pca_channel  placement  +0.714    0.000      -0.425    n/r       n/r    880.32 x 1,239.84       partition_outline
T1     75cebec     cunene_pca   placement  -0.057    -2.213     -0.628    n/r       n/r    3,309.12 x 1,863.54     top_strip_and_chains
T2     75cebec     cunene_pca   placement  -0.134    -4.784     -0.626    n/r       n/r    3,670.08 x 1,833.30     top_strip_and_chains
T3     0f123e8     cunene_pca   placement  -0.038    -0.484     -0.612    n/r       n/r    3,670.08 x 1,833.30
P3     b268416     pca_channel  placement  +0.289    0.000      -0.526    n/r       n/r    880.32 x 1,239.84
T4     0d662c3     cunene_pca   placement  +0.567    0.000      -0.615    n/r       n/r    3,670.08 x 1,818.18     top_merge_timing
P4     9171cec     pca_channel  CTS        +0.276    0.000      +0.080    n/r       n/r    880.32 x 1,239.84       partition_route_trial
P5     9171cec     pca_channel  GRT        -2.498    -27.07     +0.095    1,106     n/r    880.32 x 1,239.84       partition_route_trial
P6     92e0057     pca_channel  placement  +0.351    0.000      -0.484    n/r       n/r    880.32 x 1,239.84       partition_route_trial
P7     92e0057     pca_channel  GRT        +0.056    0.000      +0.075    0         n/r    880.32 x 1,239.84       partition_route_trial
P8     14d21d8     pca_channel  route      -0.124    -0.124     -0.066    0         0      880.32 x 1,239.84       partition_signoff_first
P9     c085004     pca_channel  ECO        +0.129    0.000      +0.021    0         0      880.32 x 1,239.84       partition_clock_spine
T5     c085004     cunene_pca   GRT        +0.217    0.000      +0.040    0         n/r    3,670.08 x 1,840.86
P11    5ef9734     pca_channel  ECO        +0.113    0.000      +0.021    0         0      880.32 x 1,239.84       partition_clock_spine
T6     5ef9734     cunene_pca   ECO        +0.011    0.000      -0.003    0         0      3,670.08 x 1,958.04     top_signoff_first
P12    5ed892f     pca_channel  ECO        +0.154    0.000      +0.022    0         0      880.32 x 1,239.84       make_signoff_first
T9     5ed892f     cunene_pca   ECO        +0.023    0.000      +0.015    0         0      3,670.08 x 1,958.04     make_signoff_first
P13    cc15ca8     pca_channel  ECO        +0.113    0.000      +0.021    0         0      880.32 x 1,239.84       make_signoff_first
T7     cc15ca8     cunene_pca   ECO        +0.021    0.000      +0.075    0         n/r    3,670.08 x 1,958.04     top_clock_eco
T8     ff99e35     cunene_pca   ECO        +0.083    0.000      +0.080    0         n/r    3,670.08 x 1,958.04     top_clock_eco
T10    3875150     cunene_pca   ECO        +0.083    0.000      +0.080    0         0      3,670.08 x 1,958.04     top_clock_eco
T11    db17559     cunene_pca   ECO        +0.212    0.000      +0.080    0         0      3,670.08 x 1,954.26     make_signoff_second
P14    db17559     pca_channel  ECO        +0.190    0.000      +0.023    0         0      880.32 x 1,239.84       make_signoff_second
T12    db17559     cunene_pca   ECO        +0.278    0.000      +0.080    0         0      3,670.08 x 1,954.26     make_signoff_second
T13    4616010     cunene_pca   ECO        +0.277    0.000      +0.079    0         0      3,670.08 x 1,954.26     make_signoff_second
P15    4f4c8f6     pca_channel  ECO        +0.027    0.000      +0.022    0         0      880.32 x 1,239.84       make_signoff_third
T14    4f4c8f6     cunene_pca   ECO        +0.263    0.000      +0.076    0         0      3,670.08 x 1,954.26     make_signoff_third
P16    0a5c18f     pca_channel  ECO        +0.121    0.000      +0.021    0         0      880.32 x 1,239.84       make_signoff_third
T15    0a5c18f     cunene_pca   ECO        +0.190    0.000      +0.074    0         0      3,670.08 x 1,954.26     make_signoff_third
P17    d145aed     pca_channel  ECO        +0.171    0.000      +0.021    0         0      880.32 x 1,205.82       frozen_outline
P18    d145aed     pca_channel  ECO        +0.134    0.000      +0.024    0         0      880.32 x 1,205.82       frozen_outline
T16    858b397     cunene_pca   ECO        +0.118    0.000      +0.078    0         0      3,670.08 x 1,905.12     frozen_outline
T17    2136d4f     cunene_pca   ECO        +0.247    0.000      +0.069    0         0      3,670.08 x 1,905.12     frozen_outline
P19    b5fdee6     pca_channel  ECO        +0.134    0.000      +0.024    0         0      880.32 x 1,205.82       release_1_0
T18    b5fdee6     cunene_pca   ECO        +0.251    0.000      +0.080    0         0      3,670.08 x 1,905.12     flat_ir_power
T19    71e83e2     cunene_pca   ECO        +0.251    0.000      +0.080    0         0      3,670.08 x 1,905.12     clock_pad_round
P20    e225712     pca_channel  ECO        +0.134    0.000      +0.024    0         0      880.32 x 1,205.82       release_1_1
T20    e225712     cunene_pca   ECO        +0.251    0.000      +0.080    0         0      3,670.08 x 1,905.12     release_1_1
T21    50ea3e7     cunene_pca   ECO        +0.153    0.000      +0.080    0         0      3,670.08 x 1,795.50     merge_area
T22    6ff0fcc     cunene_pca   ECO        +0.745    0.000      +0.023    0         0      3,670.08 x 1,799.28     merge_area
T23    dad766f     cunene_pca   ECO        +0.713    0.000      +0.080    0         n/r    3,670.08 x 1,799.28     merge_area
T24    450aa21     cunene_pca   ECO        n/r       n/r        n/r       0         n/r    3,670.08 x 1,799.28     result_store_clock
T25    450aa21     cunene_pca   ECO        n/r       n/r        n/r       0         n/r    3,670.08 x 1,799.28     result_store_clock
T26    450aa21     cunene_pca   ECO        n/r       n/r        n/r       0         n/r    3,670.08 x 1,799.28     result_store_clock
T27    450aa21     cunene_pca   ECO        +0.670    0.000      +0.080    0         n/r    3,670.08 x 1,799.28     result_store_clock
T28    0885b13     cunene_pca   ECO        +0.670    0.000      +0.080    0         n/r    3,670.08 x 1,799.28     result_store_clock
T29    0885b13     cunene_pca   ECO        n/r       n/r        n/r       0         n/r    3,670.08 x 1,799.28     result_store_clock
T30    0885b13     cunene_pca   ECO        +0.601    0.000      +0.080    0         n/r    3,670.08 x 1,799.28     result_store_clock
P21    0885b13     pca_channel  ECO        +0.134    0.000      +0.024    0         0      880.32 x 1,205.82       result_store_clock
T31    0885b13     cunene_pca   ECO        +0.662    0.000      +0.056    0         0      3,670.08 x 1,799.28     result_store_clock
P22    00d71ec     pca_channel  ECO        +0.134    0.000      +0.024    0         0      880.32 x 1,205.82       release_1_2
T32    00d71ec     cunene_pca   ECO        +0.571    0.000      +0.079    0         0      3,670.08 x 1,799.28     release_1_2
P23    a0ccddb     pca_channel  ECO        +0.168    0.000      +0.022    0         0      880.32 x 1,205.82       reset_trees
P24    fafb416     pca_channel  ECO        +0.368    0.000      +0.036    0         n/r    880.32 x 1,205.82       reset_trees
T33    a0ccddb     cunene_pca   GRT        +1.198    0.000      +0.115    0         n/r    3,670.08 x 1,799.28     reset_trees
P25    fafb416     pca_channel  ECO        +0.399    0.000      +0.036    0         0      880.32 x 1,205.82       release_1_3_first
T34    fafb416     cunene_pca   ECO        +1.229    0.000      +0.080    0         0      3,670.08 x 1,799.28     release_1_3_first
T35    89c5705     cunene_pca   ECO        +1.229    0.000      +0.075    0         0      3,670.08 x 1,799.28     release_1_3_first
P26    9fbbd85     pca_channel  ECO        +0.399    0.000      +0.036    0         0      880.32 x 1,205.82       release_1_3
T36    9fbbd85     cunene_pca   ECO        n/r       n/r        n/r       n/r       n/r    3,670.08 x 1,799.28     release_1_3
P27    9fbbd85     pca_channel  ECO        +0.399    0.000      +0.036    0         0      880.32 x 1,205.82       release_1_3
T37    9fbbd85     cunene_pca   ECO        +1.229    0.000      +0.075    0         0      3,670.08 x 1,799.28     release_1_3
P28    ff0b04e     pca_channel  ECO        +0.399    0.000      +0.036    0         0      880.32 x 1,205.82       release_1_4_trial
T38    2c4dfa7     cunene_pca   ECO        +1.218    0.000      +0.072    0         0      3,670.08 x 1,799.28     release_1_4_trial
P29    57532df     pca_channel  ECO        +0.399    0.000      +0.036    0         0      880.32 x 1,205.82       release_1_4
T39    57532df     cunene_pca   ECO        +1.218    0.000      +0.072    0         0      3,670.08 x 1,799.28     release_1_4
P30    4198c83     pca_channel  ECO        +0.368    0.000      +0.036    0         n/r    880.32 x 1,205.82       antenna_diodes
P31    7f2b3bb     pca_channel  ECO        +0.392    0.000      +0.042    0         0      880.32 x 1,205.82       antenna_diodes
P32    7f2b3bb     pca_channel  ECO        +0.391    0.000      +0.041    0         n/r    880.32 x 1,205.82       antenna_diodes
T40    c77c0a0     cunene_pca   ECO        +0.809    0.000      +0.078    0         0      3,670.08 x 1,799.28     antenna_diodes
P33    af69844     pca_channel  ECO        +0.392    0.000      +0.042    0         0      880.32 x 1,205.82       antenna_diodes
P34    8012818     pca_channel  ECO        +0.392    0.000      +0.042    0         0      880.32 x 1,205.82       release_1_5
T41    8012818     cunene_pca   ECO        +0.809    0.000      +0.078    0         0      3,670.08 x 1,799.28     release_1_5
P35    36e1510     pca_channel  ECO        +0.392    0.000      +0.042    0         0      880.32 x 1,205.82       release_1_5
T42    36e1510     cunene_pca   ECO        +0.809    0.000      +0.078    0         0      3,670.08 x 1,799.28     release_1_5
=====  ==========  ===========  =========  ========  =========  ========  ========  =====  ======================  ========================

T1 ran on an earlier partition abstract of 790.08 x 1,213.38 um and T2 on the
resized one. T3 is T2's settings with the partition views of the RTL of
commit 0f123e8. P3 shares tie cells among tied pins and caps the placer's net
weights; its utilization is 50.4%. T4 adds the merge's fetch stage and a
repair margin of 0.6 ns; its strip utilization is 53.0%.
P8's and P9's figures are the sign-off command's whole runs on the routed
partition (setup and hold at the worst mode and corner); the router found no
marker, and the command's DRC found nothing. T5 is the first top run through
global route, on the RTL before the merge queue fix; its figures are the
flow's own at global route with estimated parasitics, and it was stopped in
detailed routing, because the RTL changed. P11 is P9 with the trunk rule
assigned (it was lost to a flow fault in P9) and the trunk routed again whole
in the ECO; its figures are the sign-off command's whole run, SIGNOFF PASS.
T6 is the top on the frozen RTL (9b15f62) and P11's views; its setup and
hold are the flow's own after the ECO, and its router and DRC columns the
router's markers. The record merge_queue_burst covers the bench case that
changed the RTL between T5 and T6.

P12 and T9 are the first ``make signoff`` from a clean clone, on commit
5ed892f; their figures are the sign-off command's whole runs, both SIGNOFF
FAIL (``make_signoff_first``). P13 is P11's routed database through the
two-round ECO of commit cc15ca8, SIGNOFF PASS in a sign-off run that was
not recorded. T7 and T8 are the top of T6's routing (P11's views) through
the ECO with clock moves: T7 one round, T8 and T10 two, with different
windows for ``clk_link`` in the second round. T7's and T8's figures are the
flow's own after their ECO, and their sign-off runs were stopped before DRC
once the next run was under way. T10's are the sign-off command's whole
run, recorded in ``signoff.csv``.

T11 is the top on P11's views with the flow of commit db17559 and the RTL
of 9b15f62, without that commit's FIFO assertions. P14 and T12 were built by
``make signoff`` from a clean clone of db17559, which was stopped after its
build steps, and T13 is T12's routed database through the ECO of commit
4616010. The figures of T11 and T12 are the flow's own after their ECO, with
the router's markers in the DRC column; P14's and T13's are the sign-off
command's whole runs (SIGNOFF PASS), recorded in ``signoff.csv``.

P15 and T14 were built by ``make signoff`` from a clean clone of commit
4f4c8f6. P15's figures are the sign-off command's whole run (SIGNOFF FAIL on
the record check alone). T14's are the flow's own after its ECO, with the
router's markers in the DRC column, since its sign-off run was stopped. P16
and T15 were built by ``make signoff`` from a clean clone of 0a5c18f, the
first with every stage in a fixed environment, and their figures are the
sign-off command's whole runs at commit 3af902b (SIGNOFF PASS), recorded in
``signoff.csv``.

P17 to T17 are built on the frozen outline (run record "Closure at the
frozen outline"). P17 is the partition built in the working checkout and
P18 the same commit from a clean clone by ``make signoff``, built twice
alike (commits d145aed and 858b397); their figures are the sign-off
command's whole runs, SIGNOFF PASS. T16 is the top in the working checkout
on P17, with the flow's own figures after the ECO. T17 is the top of the
clean clone of 858b397 on P18, whose ECO stopped in its second round and
was run again at commit 2136d4f in the same build folder. T17's figures are the sign-off command's whole run, SIGNOFF PASS.

P19 and T18 are release 1.0, built by ``make signoff`` from a clean clone
of commit b5fdee6, which passed every step. P19 is the same database as
P18. T18 is the top with whole TopMetal1 pairs beside the partitions (run
record "Flat IR at the sign-off power"). Their figures are the sign-off
command's whole runs in that ``make signoff``, SIGNOFF PASS at both levels,
and T18's are recorded in ``signoff.csv`` by a run of its own with
``--record``; ``signoff run --release`` passed on both (run record
"Release 1.0").

T19 is a trial of the pad-only clock round of commit 71e83e2, run on
T18's second-round database and finished from it in a build folder of its
own. Its figures are the sign-off command's whole run, SIGNOFF PASS (run
record "Clock skew and the pad-only round"). P20 and T20 are release 1.1,
built by ``make signoff`` from a clean clone of commit e225712, which
differs from 71e83e2 only in comments. P20 is the same database as P19,
and T20 the same as T19, byte for byte. Their figures are the sign-off
command's whole runs in that ``make signoff``, SIGNOFF PASS at both
levels, and T20's are recorded in ``signoff.csv`` by a run of its own
with ``--record``; ``signoff run --release`` passed on both (run record
"Release 1.1").

T21 and T22 are the first routed builds of the result store, in working
trees with P20's partition. T21's figures are its sign-off run's timing and
layout checks; its RTL check ran on the next commit's synthesis and does
not count (run record "Merge area and the result store"). T22 adds the tick
generator's staging and the ECO fix of commit 6ff0fcc; its sign-off run
passed 28 checks and failed the clock check. T23 is T22's routed database
with the ECO run again on commit dad766f's change (a tree at 6ff0fcc with
that change alone), and only its clock and slack checks were run, so its DRC
count is not reached. None of them is a clean-clone build. The test command
passed from clean clones of commits 191975f (13 min 19 s) and 35d1083
(7 min 22 s); a clean clone of 6ff0fcc failed it in the four-state run,
on an assertion that Icarus evaluated wrongly (fixed in 191975f).

T24 to T30 are trials of the clock ECO for the result store on T22's routed
database, each in a working tree with P20's partition and the ECO script of
the trial applied to the commit named (run record "Clock ECO for the result
store"). T24, T25, T26 and T29 were stopped in their first or second round,
so they reach no figure. T27's and T28's figures are their final
database's flow report and the sign-off command's clock and slack checks
(T27's clock check failed on clock-pin slew), T30's the same checks, which
passed. P21 and T31 come from ``make signoff`` of commit 0885b13 in a clean
clone with an empty build folder; their figures are that run's sign-off
command, SIGNOFF PASS at both levels, and P21 is P20's database byte for
byte. P22 and T32 come from ``make signoff`` of commit 00d71ec in a clean
clone with an empty build folder, which passed every step, 22 of 22 (run
record "Release 1.2"). P22 is P21 byte for byte, and T32 is T31 up to its
routed database.

P23, P24 and T33 are trials of the reset trees on P22's synthesized and
gridded databases, in working trees (run record "Reset trees"). P23 is
commit a0ccddb with the reset step as first written, and its figures are
the sign-off command's (SIGNOFF PASS). P24 has the flow of commit fafb416,
and its figures are the flow's final report. T33 is the top with the reset
step on P22's views, stopped in its first ECO round, and its figures are
the flow's at global route. P25 and T34 come from ``make signoff`` of
commit fafb416 in a clean clone with an empty build folder, which passed
22 of 24 steps: the sign-off command failed the record check at both
levels and the clock slew check at the top (run record "Release 1.3,
first build"). T35 is T34's second-round database with the third clock
round of commit 89c5705, run in a working tree, and its figures are the
sign-off command's.

P26 and T36 come from a ``make signoff`` of commit 9fbbd85 in a clean
clone with an empty build folder, which stopped when its machine was shut
down during the top's sign-off run. P26's figures are its sign-off run's
(SIGNOFF PASS, lock check run). T36 was built to its final database, and
no timing figure of it was read. P27 and T37 are release 1.3, from ``make
signoff`` of the same commit in a clean clone at the same path on a new
machine, with an empty build folder, which passed every step, 23 of 23
(run record "Release 1.3"). Their figures are the sign-off command's,
SIGNOFF PASS at both levels with the lock check run. P27 gives P25's
figures and T37 gives T35's.

P28 is the partition of release 1.3 built again at commit ff0b04e in a
working checkout with a 10-character path, and is P27 byte for byte. T38
is the trial top of release 1.4 on it, built from the RTL of commit
2c4dfa7, which repairs the status hold and gates the link ports at a core
reset. Their figures are the sign-off command's. P28 gave SIGNOFF PASS,
and T38 failed only its record check before its figures were recorded
(run record "Release 1.4, trial build").

P29 and T39 are release 1.4, from ``make signoff`` of commit 57532df in a
clean clone with a 15-character path and an empty build folder, which
passed every step, 25 of 25 (run record "Release 1.4"). Their figures are
the sign-off command's, SIGNOFF PASS at both levels with the lock check
run. P29 is P27 byte for byte, and T39 is T38 byte for byte.

P30 is the partition of commit 4198c83, and P31 and P32 that of commit
7f2b3bb, each built in a clean clone with an empty build folder, at paths
of 31, 9 and 30 characters (run record "Antenna diodes at block pins").
P31's figures are the sign-off command's, which passed every check but
the record, and were then recorded. P30 and P32 had no sign-off run, and
their figures are the ECO stage's own report on extracted wires. T40 is
the top on P31, in the same clone, at commit c77c0a0, whose build inputs
are those of 7f2b3bb. Its figures are the sign-off command's, whose run
failed seven checks that could not read its final netlist, and were not
recorded. P33 is the partition of commit af69844, which renames the ECO's
diodes, built from P31's ECO stage in a clone with a 9-character path. Its
final database is P31's byte for byte, and its figures are P31's.

P34 and T41 come from ``make signoff`` of commit 8012818, whose build
inputs are those of af69844, in a clean clone with a 9-character path and
an empty build folder. It passed 24 of 26 steps: the top's sign-off run
failed only on eight pending rows left from T40, and the hand-off step on
that run's power check (run record "Release 1.5"). Their figures are the
sign-off command's. P35 and T42 were built from an empty build folder in a
second clone of 8012818 with a 9-character path, and are P34 and T41 byte
for byte. Their figures were recorded there, and are release 1.5, from
``make signoff`` of commit 36e1510 in the same clone, which found every
stage up to date and passed every step with SIGNOFF PASS at both levels.

The RTL of release 1.1 is frozen at commit 9b15f62, after the result-queue
fix and the thirteen top core chains; every run from P11 and T6 to T20 is
built on it. The RTL of release 1.2 is frozen at commit 191975f, and T31
and T32 are built on it, as is every later run up to T37, since release
1.3 changes only the flow. T38 and T39 are built on the RTL of commit 2c4dfa7, which later commits
leave unchanged. The bench runs are recorded in ``bench_first_pass`` and ``bench_mutants``.

The test command was run from a clean clone of commit a32d043 with an empty
environment (``env -i`` with only ``PATH``): ``.ci/run`` passed in 6 min 42 s
of wall time, again from commit ec9b32f in 5 min 43 s, where runs P3 and T4
came out with the same slack, from commit 14d21d8 (the raised input
band) in 7 min 38 s, from commit 609f180 in 9 min 21 s, and from commits
ff99e35, 3875150 and 36e0624 in 11 min 05 s, 8 min 14 s and 6 min 29 s,
and from commit c7e5c11 in 9 min 47 s, with sign-off and flow runs sharing
the machine. With coverage added at both levels it passed from commits
858b397 in 9 min 31 s and 2136d4f in 13 min 03 s, for release 1.0
from cf8a88a in 7 min 34 s and 83973c1 in 7 min 17 s, and for release 1.1
from e225712 in 6 min 59 s and 5843055 in 5 min 55 s, and for release 1.3
from a9fab05 in 9 min 39 s, with an empty home folder, while the release
runs of T37 shared the machine, and from c15affc in 8 min 16 s. For
release 1.4's candidate RTL it passed from 1162449 in 11 min 24 s, while
T38's clock ECO rounds shared the machine, from 39d0acb in 9 min 13 s and
from 8d125e3 in 8 min 52 s, and for release 1.4 from 05f894a in
9 min 42 s, while the top's record run shared the machine, and from
a388a4f in 7 min 49 s. With the antenna diodes it passed from 7f2b3bb
in 17 min 7 s and 05d3ce9 in 10 min 27 s, beside other runs, and from
1fb9ceb in 15 min 26 s, beside a build of the top that did not finish, and for release 1.5
from 36e1510 in 8 min 40 s, beside the end of its ``make signoff``. A first attempt at commit 46c8914 was
stopped after 38 minutes, because it and four sign-off runs had
filled the machine's memory (run record "Release 1.3", section 4). It ran the lock, design, bench and mutant checks of both
levels, both levels through placement with every flow check, the target
check and its planted faults, the partition's scan shift, the four-state
simulation and the early sign-off run of both placed levels. In a clone the
lock check finds no locked folder to compare and reports N/A. An earlier
attempt, on an unfinished bench, failed on the top's mutant bar (21 of 30)
and once on the partition's mutant check with "prlimit: failed to execute
... Text file busy" while both levels' checks ran side by side; that error
did not recur.

At commit b5b0b87 the test command failed after 293 s. Under ``make -j4``
the top's make started one sub-make for each of the partition's four view
files, and two of them wrote the same partial Liberty file (``error
renaming "build/pca_channel/views/pca_channel_fast.lib.partial": no such
file or directory``). One sub-make now writes all of a block's views
(commit 4f4c8f6), and the test command passed from clean clones of 4f4c8f6
in 8 min 10 s and of 822090c, with the fixed stage environment and the
late-tail bench case, in 6 min 34 s.

Gate simulation, ``signoff run ... --only gatesim`` at both levels on commit
89b4765: every bench run passed on the synthesized netlist from three random
starts and from all ones (12 of 13 items at each level); the item for the
final netlist fails because no final netlist exists yet.
