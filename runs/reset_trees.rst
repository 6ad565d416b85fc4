=============
Reset trees
=============

1. Cause
========

In P22 the partition's worst setup endpoint was reset recovery. The
``rst_core_n`` pin reaches its 1,267 reset pins through the buffers that
timing-driven placement puts on the net, ten levels deep and mostly
``buf_1``, so the latest reset pin is 3.169 ns from the pin::

    3.5000    5.1539 ^ input external delay
    0.0340    5.1879 ^ rst_core_n (in)
    0.3224    5.5103 ^ fanout3293/X (sg13g2_buf_2)
    0.3840    5.8942 ^ fanout3245/X (sg13g2_buf_1)
    ...
    0.3886    8.3210 ^ fanout3232/X (sg13g2_buf_1)
    0.0014    8.3224 ^ u_detect.g_bank[5].bank[41]_reg/RESET_B (sg13g2_sdfrbpq_1)
    0.1337   slack (MET)

That left +0.134 ns against the port's 3.5 ns budget, while the functional
paths had +0.316 ns. The top's reset nets have the same structure. In T32
the core reset runs from the synchronizer's bypass multiplexer through a
``buf_8`` repeater, a ``buf_4`` and nine ``buf_1`` levels to the merge's
registers, 4.223 ns, with +1.802 ns of recovery because it starts at a
register.

2. Fix
======

``flow/scripts/reset_tree.tcl`` runs in the placement stage, after scan
stitching and the tie cells and ahead of the port buffers and
``repair_design``. It finds every net that drives more ``RESET_B`` pins
than the fanout limit of 8, takes off the placement buffers between those
pins and the first cell that is not a buffer (229 in the partition, 104 at
the top), and builds a tree for each net.

- Sinks are grouped by band, the height between two rows of macros, so that
  no buffer drives wires over a macro. The partition has four bands, the
  top one.
- In each band the sinks are split along the longer side of their box into
  groups of at most 8. Each group gets a ``buf_8`` leaf at its centre, or
  at its nearest member where the centre falls on a macro or a blockage.
  The leaves are grouped again under ``buf_16`` branches until one band
  buffer (``buf_16``) is left.
- Where a net spans several bands, the band buffers sit in the channel east
  of the macros, and a ``buf_16`` root beside the driver feeds them.
- The step writes ``reports/5_place_reset_tree.txt`` with the tree of each
  net and its three worst recovery paths, and the final stage writes the
  worst recovery path at slow and removal path at fast to
  ``reports/6_4_final_reset.txt``.

The partition's tree has 187 buffers: 159 leaves, 23 branches, 4 band
buffers and the root. The top's core reset has 84 (568 sinks, the four
partition pins among them) and its link reset 16 (93 sinks).

3. Trials
=========

P23 placed each band buffer at the centre of its branches. The channel step
of the clock-tree stage then put two ``buf_4`` channel repeaters on each of
the root's wires to another band, which cost 0.714 ns, and the latest reset
pin was 1.495 ns from the pin. The same perturbation took the functional
path from ``u_input.in_valid_reg`` to ``s1_clear_reg``, which crosses three
bands with two pairs of channel repeaters, from +0.316 to +0.168 ns, and
fast hold from +0.024 to +0.022 ns. That path is the only functional
endpoint under 0.4 ns.

P24 puts the band buffers in the east channel, where the channel step
leaves them alone, and the partition's ECO repairs setup to 0.35 ns and
hold to 0.035 ns. The ECO upsizes ``u_input.in_valid_reg`` to
``sdfrbpq_2``.

T33 is the top with the same step, built on P22's views and stopped in its
first ECO round, since the release build replaces it. Its placement slack
equals T32's (+0.620 ns), and at global route it had +1.198 / +0.115 ns
against T32's +1.120 / +0.094 ns, with no routing violation.

The table below gives the partition's figures at slow (setup, recovery)
and fast (hold, removal). P22's and P23's are the sign-off command's, P24's
the flow's final report on extracted wires.

=======================================  ==========  ==========  ==========
Figure                                   P22         P23         P24
=======================================  ==========  ==========  ==========
``rst_core_n`` to latest reset pin       3.169 ns    1.495 ns    1.276 ns
recovery slack                           +0.134 ns   +1.848 ns   +2.099 ns
worst functional setup slack             +0.316 ns   +0.168 ns   +0.368 ns
hold slack, fast                         +0.024 ns   +0.022 ns   +0.036 ns
removal slack, fast                      +0.163 ns   +0.271 ns   +0.248 ns
=======================================  ==========  ==========  ==========

4. Release build
================

The first release build (P25, T34) is recorded in run record "Release 1.3,
first build".
