=============================================
Electromigration at a cell's supply pin
=============================================

The top's electromigration check failed on run T31, the clean-clone build
of commit 0885b13::

    FAIL  Metal1     0.650 mA/um of 0.600 (108%), VSS at (1835.30, 1784.16) to (1835.41, 1784.65), 0.26 um wide; 606736 segments

1. Cause
========

The segment runs 0.49 um north from the top row's VSS rail, so it is not
the rail. Its north node (1835.415, 1784.655) has no other branch that
carries current. It is the node on which the IR analysis puts the whole
current of ``clock_trunk_root``, a buf_16 placed at x = 1,835.04 um. The
cell's VSS pin is the rail shape (0.44 um high) and twelve fingers of
0.26 um that reach up from it, and the analysis joined its node to the
first finger. The VSS current file gives these branches::

    Metal1,1834.7800,1784.1600,Metal1,1835.3000,1784.1600,1.356e-04
    Metal1,1835.3000,1784.1600,Metal1,1835.4150,1784.6550,1.356e-04
    Metal1,1835.4150,1784.6550,Metal1,1835.5600,1783.6650,6.081e-08

The check judged each segment at the narrowest shape that holds both
nodes, which here is one finger. The cell's own layout spreads its
current over all twelve fingers, so the failing figure is an artifact of
the lumped node and not a current in the grid's wiring. The earlier
reading of the failure, a rail overloaded by four clock buffers near the
north VSS tap, was wrong. The partition's worst Metal1 segment in P21 was
also a finger (0.155 mA/um, 0.26 um wide).

2. Fix
======

A segment along a finger of a standard cell's supply pin is now judged
at the summed width of that pin's fingers on the layer. Macro and
partition pins keep the width of their own shapes, and the rail shapes of
every cell keep theirs, so a current that leaves a cell along the rail is
judged as before. The report counts the segments that lie in cell pin
fingers. The hand-off's electromigration table states the rule.

The fault case ``narrow_rail`` still fails on Metal1 with the change.
The check was run again on the databases and sign-off runs of T31 and
P21 (commit 00d71ec). The table below compares the two readings.

=================================  ===================  ===================
Figure                             before (0885b13)     after (00d71ec)
=================================  ===================  ===================
top Metal1, worst                  0.650 mA/um (108%)   0.388 mA/um (65%)
top Metal1, where                  finger of            top row's VSS rail
                                   clock_trunk_root     (1816.85, 1791.72)
top segments in cell pin fingers   not counted          80,558 of 606,736
top, every other layer             as before            as before
partition Metal1, worst            0.155 mA/um (26%)    0.145 mA/um (24%)
=================================  ===================  ===================

The top's worst Metal1 use is now the rail itself, 0.44 um wide, at
65% of the 60% bar (0.388 against 0.600 mA/um). The release's figures
come from its own ``make signoff`` (record "Release 1.2").
