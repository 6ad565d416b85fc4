================================
Antenna diodes at block pins
================================

Run P30 is the partition of release 1.4's last commit, 4198c83, built in a
clean clone whose path has 31 characters, so that its placement is the one
that paths of over 15 characters give (run record "Build path
dependence"). Its router reported no antenna violation after detailed
routing and after the ECO::

    [INFO FLW-0092] router markers 0, antenna violations 0
    [INFO FLW-0114] router markers 0, antenna violations 0

The strict antenna deck on P30's own GDS (``make LEVEL=pca_channel
check-antenna-strict``, 369 s) failed on two nets into the gain SRAM::

    over         243.6     200.0  Ant.b_Metal2     Ant.b_Metal2         191.430      78.942  channel_325_net6380 (u_correct.u_gain.u_macro/A_ADDR[6])
    over         233.0     200.0  Ant.b_Metal3     Ant.b_Metal3         214.380      83.390  net1991 (u_correct.u_gain.u_macro/A_BIST_ADDR[5])
    count      Ant.b: 262 gates on 134 nets from 100.0, 6 on 2 nets over 200.0, 6 on 2 nets over 220.0, worst 243.6
    FAIL  Ant.b      Ant.b 6 gates over 220.0, worst 243.6

``make signoff`` of that commit ran the strict deck on the top's GDS
alone. That GDS holds the partitions, so a partition like P30 fails the
top's step, which was not run on P30, and the partition's own GDS, a
hand-off view, was never judged.


1. Cause
========

The router's antenna check sees neither the gates and wire inside an SRAM
nor those inside a partition. An SRAM input's own wire takes up to 41% of
the limit, so a net that the router's check passes can break the rule in
the GDS. Which nets do so depends on the route, and release 1.4's clone
(P29) left its worst at 203.9 on another gain SRAM input. The second net
of P30 is a tied BIST address. Its tie cell serves up to eight pins within
60 um, and a pin that the route joins to it only through Metal3 has no
diffusion on its Metal2 island.


2. Fix
======

A step of the global route stage (``flow/scripts/diodes.tcl``) protects
every pin whose gate the router cannot see, at both levels, whatever the
route:

- every input of an SRAM or a partition gets a diode beside it, and a tied
  one gets a tie cell of its own beside it, since the tie's output is a
  diffusion joined on Metal1;
- every gate that an SRAM or partition output drives gets a diode beside
  it;
- every gate that an input port drives gets a diode beside it. The diode
  beside the port itself belongs to the level above, as the top's diodes
  beside the partition inputs do.

An SRAM or partition input on a net at the Liberty fanout limit of 8 first
gets a buffer of its own. The step runs before the global route, so that
the repairs see the diodes' load, again after the route's repairs, and in
each ECO round after the repair, where a new buffer can split a pin from
its diode. ``make signoff`` runs the strict deck on the partition's GDS as
well as the top's.

On the partition the first call gave::

    [INFO FLW-0122] 618 tied block pins given a tie cell of their own, 76 shared tie cells removed
    [INFO FLW-0095] diodes at block pins and ports: 340 added, 4 present, 618 tied by their own tie cell, 9 block pins given a buffer, 0 gates left at the fanout limit
    [INFO FLW-0120] 958 tie cells and diodes legalized, farthest 57.2 um from its pin, 92 beyond 15 um

Of the 92 cells beyond 15 um, 73 are diodes at the gates behind the ports
in the two port pin fields, where the input hold cells fill the rows, and
lie up to 57.2 um away. The rest lie at most 21 um from the centre of an
SRAM pin, which is inside the macro's halo.


3. Partition
============

P31 and P32 are the partition of commit 7f2b3bb, built by the first step of
``make signoff`` in clean clones whose paths have 9 and 30 characters.

Both reached the final database with no router marker and no antenna
violation. The ECO's last report of each is below (the flow's own timing
on extracted wires), with P30's.

=====================================  ===================  ===================  ===================
Figure                                 P30, 4198c83,        P31, 7f2b3bb,        P32, 7f2b3bb,
                                       31 characters        9 characters         30 characters
=====================================  ===================  ===================  ===================
setup, slow / fast                     +0.368 / +3.069 ns   +0.392 / +3.034 ns   +0.391 / +3.067 ns
hold, slow / fast                      +0.128 / +0.036 ns   +0.152 / +0.042 ns   +0.144 / +0.041 ns
strict deck, worst gate                243.6                197.3                198.6
strict deck, gates over 200            6 on 2 nets          0                    0
=====================================  ===================  ===================  ===================

The strict deck passed on P31 twice, in 821 s and again in 360 s::

    count      Ant.b: 229 gates on 114 nets from 100.0, 0 on 0 nets over 200.0, 0 on 0 nets over 220.0, worst 197.3
    PASS  antenna    no gate over 1.1 times its limit, 0 gates need a written reason, worst 197.3 against 200.0

No SRAM input is among its ten worst gates, which are inputs of channel
repeaters, the gain pipeline and an input register at 189.3 to 197.3.
P32, on the placement that gave P30's faults, passed as well (500 s)::

    count      Ant.b: 218 gates on 112 nets from 100.0, 0 on 0 nets over 200.0, 0 on 0 nets over 220.0, worst 198.6
    PASS  antenna    no gate over 1.1 times its limit, 0 gates need a written reason, worst 198.6 against 200.0

Its ten worst gates are standard-cell inputs as well, with no SRAM input
among them.

The sign-off command's whole run on P31 with ``--record`` passed every
check, and its record check failed only because the pending row on the
partition's record had nothing left to fail under::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/excepted_endpoints: nothing fails under the pending row pca_channel:record:excepted_endpoints: remove the row
    figures: ... setup_slack_ns=0.39213 hold_slack_ns=0.042057 timed_endpoints=13849 exceptions=6 excepted_endpoints=2536 ...

Its figures are now those of ``runs/signoff.csv``, and the pending row is
gone. Setup and hold are +0.392 and +0.042 ns, against P29's +0.399 and
+0.036 ns. The one new timed endpoint is the input of diode
``pin_diode_323``, on the net of the ``rst_core_n`` port, which the reset
pin's maximum delay in ``shift`` reaches. A path search from
``rst_core_n`` in ``shift`` on P31 ends at 1,268 endpoints, and the two
exceptions of that pin give the 2,536 excepted endpoints, against 2 x
1,267 in release 1.4.

P33 is the partition of commit af69844 (section 5), built from P31's ECO
stage on. Its final database is P31's byte for byte, since the partition's
ECO adds no diode.


4. Top
======

T40 is the top of commit c77c0a0, whose build inputs are those of 7f2b3bb,
built on P31 by ``make signoff`` in P31's clone. That run was stopped after
its two build steps, and the sign-off command's run and both strict decks
were then run by hand on the same databases. The global route stage gave::

    [INFO FLW-0122] 619 tied block pins given a tie cell of their own, 80 shared tie cells removed
    [INFO FLW-0095] diodes at block pins and ports: 1216 added, 13 present, 619 tied by their own tie cell, 13 block pins given a buffer, 0 gates left at the fanout limit
    [INFO FLW-0120] 1835 tie cells and diodes legalized, farthest 30.4 um from its pin, 315 beyond 15 um

The global route had no overflow, and the route and the three ECO rounds
ended with no router marker and no antenna violation. The ECO rounds added
18, 6 and 4 diodes where a new buffer had split a net. The top took
11,429 s from its placed database to the final one, against 5,648 s from
synthesis for T39, and the three clock and ECO rounds took 2 h 20 min of
it. The partition's sign-off run shared the machine for the first 35
minutes. The cause was not traced.

The strict deck on T40's GDS, which holds the four partitions, passed in
1,310 s::

    below        199.4     200.0  Ant.b_Metal4     Ant.b_Metal3        1585.840    1467.685  clock_eco_twin_net_63 (u_merge.entry\[2811\]_reg/CLK)
    below        199.2     200.0  Ant.b_Metal4     Ant.b_Metal3        2700.125    1321.965  net19330 (place19330/A)
    count      Ant.b: 887 gates on 468 nets from 100.0, 0 on 0 nets over 200.0, 0 on 0 nets over 220.0, worst 199.4
    PASS  antenna    no gate over 1.1 times its limit, 0 gates need a written reason, worst 199.4 against 200.0

Its ten worst gates are standard-cell inputs of the top, from 197.8 to
199.4, with no SRAM or partition pin among them. Release 1.4's worst,
203.9 at the gain SRAM's ``A_DIN[22]`` input, and 200.6 on
``chan3_cfg_wdata[29]`` are gone.

The sign-off command's run on T40 with ``--record`` found setup and hold of
+0.809 and +0.078 ns, against T39's +1.218 and +0.072 ns. The worst setup
path runs from ``push_data[60]_reg`` to ``u_event_fifo.space_two_reg``,
and the cause of the fall was not traced. Placement, routing, antenna,
DRC, LVS, electrical, slack, SDC and the benches passed, but seven checks
could not read the final netlist::

    ERROR gatesim      12 of 13 items passed, 527 s
            error final/build: yosys exited with 1: .../layout/final.v:36993: ERROR: syntax error, unexpected TOK_CONSTVAL, expecting TOK_ID or '#'
    SIGNOFF FAIL cunene_pca (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, levels; not applicable: frozen, rebuilt, faults, record

The ``levels`` check failed on the partition's report of the same day,
which still carried the pending row. T40's figures were not recorded, since
its power and IR checks did not run.


5. Names of the ECO's diodes
============================

Line 36993 of T40's netlist is the first of the ECO's diodes::

    sg13g2_antennanp 6_4_eco_1_diode_1 (.A(clock_trunk_pad_net_2));

The ECO named its diodes after the stage, so the 28 that it added begin
with a digit, and ``write_verilog`` writes such a name without escaping
it. The flow's own final netlist had the same 28 names. Commit af69844
names them ``eco_1_diode_N``, ``eco_2_diode_N`` and ``eco_diode_N``, and
the final stage now stops on any instance or net name that begins with a
digit or a dollar sign. The check fails on T40's final database and passes
on P31's::

    names: instance 6_4_eco_2_diode_2
    names: instance 6_4_eco_2_diode_1
    [ERROR FLW-0155] 28 instance and net names begin with a digit or a dollar sign, and the netlist would not read back

    [INFO FLW-0156] every instance and net name can be written to Verilog as it is

The partition's ECO adds no diode, so P33 is P31 byte for byte. The top of
commit af69844 (T41) has to run its three clock and ECO rounds again.


6. Far diodes
=============

A diode protects a gate only through the metal that joins them, so it is
placed beside the gate. The flow reports how far each new cell moved from
its pin when it was legalized. On the final databases, the distance from
each diode to the nearest gate or block pin of its net is given in the
table below, from a script run outside the flow. Tie cells are left out,
since a tie output joins its pin from Metal1 up at any distance.

==========================================  =================  =================
Diodes beside                               P31, beyond 15 um  T40, beyond 15 um
==========================================  =================  =================
standard-cell gates                         75 of 267          58 of 791
two-port SRAM pins                          12 of 107          71 of 107
single-port SRAM pins                       10 of 44           21 of 43
partition pins                              none               2 of 382
==========================================  =================  =================

The farthest are diodes that stayed on a net after the ECO's hold repair
put a buffer between them and their gate, since a net counts as served
while it holds as many diodes as it has pins to serve. On T40,
``pin_diode_326`` lies 272.2 um from ``hold25665``, the only gate left on
its net, and eleven more lie 56 to 108 um from a hold buffer. On P31 the
farthest lies 57.2 um from ``hold6705``. Both strict decks pass with these
diodes.


The project's TM2.bR, trunk and target checks passed on T40 and on P31,
run by hand on the final databases. The utilization is 53.9% in the top's
strip and 52.2% in the partition, as in release 1.4, since the diodes and
tie cells add little area. The partition's electromigration check, on the
currents of P31's recorded sign-off run, passed at 24% of the bar on
Metal1 (0.145 mA/um). The top's could not run, since T40's sign-off run
wrote no currents.


7. Top of commit 8012818
========================

T41 is the top of commit 8012818, whose build inputs are those of
af69844, built on P34 by ``make signoff`` from an empty build folder in a
clean clone with a 9-character path. Its global route stage and ECO rounds
gave T40's counts, and its final netlist reads back::

    [INFO FLW-0095] diodes at block pins and ports: 1216 added, 13 present, 619 tied by their own tie cell, 13 block pins given a buffer, 0 gates left at the fanout limit
    [INFO FLW-0156] every instance and net name can be written to Verilog as it is

Both strict decks ran in that ``make signoff`` and passed with T40's and
P31's worst gates::

    PASS  antenna_pca_channel           313 s  make LEVEL=pca_channel VIEW_SOURCE=6_final check-antenna-strict
    PASS  antenna_cunene_pca           1517 s  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-antenna-strict
    count      Ant.b: 229 gates on 114 nets from 100.0, 0 on 0 nets over 200.0, 0 on 0 nets over 220.0, worst 197.3
    count      Ant.b: 887 gates on 468 nets from 100.0, 0 on 0 nets over 200.0, 0 on 0 nets over 220.0, worst 199.4

The sign-off command's checks that could not read T40's netlist passed on
T41, and the top's setup and hold are T40's, +0.809 and +0.078 ns. T42,
the same databases in a second clone, is release 1.5, which passes every
step of ``make signoff`` with SIGNOFF PASS at both levels (run record
"Release 1.5").


8. Not run
==========

The distance of each diode from its gate was measured on P31 and T40
only. P30 and P32 had no sign-off run, so their timing is the flow's own.
