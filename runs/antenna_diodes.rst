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


3. Results
==========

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

P31's strict deck took 821 s beside other runs and passed::

    count      Ant.b: 229 gates on 114 nets from 100.0, 0 on 0 nets over 200.0, 0 on 0 nets over 220.0, worst 197.3
    PASS  antenna    no gate over 1.1 times its limit, 0 gates need a written reason, worst 197.3 against 200.0

No SRAM input is among its ten worst gates, which are inputs of channel
repeaters, the gain pipeline and an input register at 189.3 to 197.3.
P32, on the placement that gave P30's faults, passed as well (500 s)::

    count      Ant.b: 218 gates on 112 nets from 100.0, 0 on 0 nets over 200.0, 0 on 0 nets over 220.0, worst 198.6
    PASS  antenna    no gate over 1.1 times its limit, 0 gates need a written reason, worst 198.6 against 200.0

Its ten worst gates are standard-cell inputs as well, with no SRAM input
among them.

The sign-off command's whole run on P31, beside the other runs, passed
every check but the record::

    PASS  antenna      1 of 1 items passed, 63 s
    PASS  slack        39 of 39 items passed, 517 s
    PASS  drc          3 of 3 items passed, 1444 s
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 2536, recorded as 2534 (within 0.02)
    SIGNOFF FAIL pca_channel (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its setup and hold are +0.392 and +0.042 ns, against P29's +0.399 and
+0.036 ns. The two new excepted endpoints and one new timed endpoint
(13,849 against 13,848) were not traced, and the figures were not
recorded, so ``runs/signoff.csv`` still holds release 1.4's.


4. Not run
==========

The top was not built to its final database with the new step, and its
strict deck, its sign-off run and the rest of ``make signoff`` were not run
on it. P30 and P32 had no sign-off run, so their timing is the flow's own.
No release was made from commit 7f2b3bb.
