==============================
Top clock and timing ECO
==============================

Runs T7, T8 and T10 took the routed top of run T6 (RTL of commit 9b15f62,
partition views of run P11) through a new ECO stage and then through the
sign-off command's whole run and the project's own checks. T6 had left four
of the command's checks open and three of the project's own (run record
"Top, first route and sign-off").

Cause
=====

The tree builder grows one tree for the strip's own registers over the
whole 3.67 mm strip. The slow-corner report of the routed T6 layout showed
where its skew came from:

::

    late 3.161 at 2394.2 1784.2 dropped[4]_reg/CLK drv clkbuf_leaf_38 fo 8
      clkbuf_leaf_38   at 2394.2 1784.2 arr 3.159
      max_length31423  at 1348.3 1939.1 arr 2.729
    late 3.049 early 3.032 root_in 2.358 n 81 u_port3.u_line_gate.u_cell/CLK

Repair buffers of the tree builder drove leaves up to 1 mm away, so a few
leaves came 0.3 ns after the rest, and some gated branches at the strip's
east end ended after 3.0 ns. The partitions' registers arrive from 2.22 to
2.87 ns, so the top's latest register set the skew across the hierarchy at
0.937 ns. The same long leaf wires gave the 12 clock pins over 150 ps of
slew at typical. The ECO before had left one hold miss of 3 ps, which came
back after its own routing, and SRAM read-data nets of up to 81 fF.

Fix
===

The ECO stage now starts each round with clock moves on the routed
database, judged on its extracted wires (Cunene-PCA implementation plan, section 9, Clock trees):
leaves, clock gates and registers that end outside the window of 2.35 to
2.92 ns move to another clock net of their group in reach, with delay
buffers where the only net in reach is too early; clock pins over 0.17 ns of
slew at slow move to a nearer net or share a repeater; and a buffer over the
fanout limit gets a twin. The timing repair follows, with SRAM outputs over
0.05 pF buffered at the pin, 0.08 ns of hold margin and hold buffers kept
from taking setup below 0.05 ns. Clock nets that the ECO routes again are
kept off Metal1.

Run T7 had one round. Its clock pass made 62 moves (45 late branches, 7 of
them behind delay chains), 6 repeaters and 2 twins, and removed 66 clock
buffers that drove nothing. The timing repair then placed 755 hold buffers
and routed 1,961 nets again. A first trial without the setup bar on the hold
repair ended at -0.063 ns of setup, and a second round of that trial gave
back 0.084 ns of setup through slew buffers on the merge's critical paths.
The slew step therefore now leaves a slow edge on a load with under 0.3 ns
of setup slack when only the flow's own bar of 0.75 ns is crossed.

T7's sign-off run and checks showed the moves' estimate to be off where a
leaf had hung on a long wire: those leaves ran up to 0.3 ns earlier than
estimated, and the shared repeater on ``clk_link`` put the FIFO's read
pointers 0.1 ns later than estimated:

::

    clk_core over 20993 sinks: earliest 2.081 ns u_parser.status_count[2]_reg/CLK
                               latest 3.022 ns u_merge.g_row[21].held[19]_reg/CLK
    clk_link over 850 sinks:   earliest 1.354 ns, latest 2.204 ns u_event_fifo.read_ptr[7]_reg/CLK
    fail port_skew/func/slow_1p08V_125C/clk_link: 0.50669 ns (at most 0.5)
    fail slew/func/typ_1p20V_25C: 159.53 ps (at most 150), u_event_fifo.read_ptr[7]_reg/CLK

Run T8 adds the second round, whose clock pass works on T7's own wires:
branches that start before the window move later or stay behind delay
buffers, late ones move earlier, and pins of one net share a repeater only
within half the reach of each other. Its first round is T7's. The second
made 40 moves and ended with setup +0.083 ns and hold +0.232 / +0.080 ns.
``clk_core`` then met its skew across the hierarchy (0.769 ns, top sinks
2.191 to 2.960 ns), and the sign-off run passed slack and electrical, but
``clk_link`` still spread 0.822 ns. Its inbound FIFO sits at the strip's
west end and the event FIFO's read side at the east end, and the window of
1.45 to 2.15 ns left the event FIFO's SRAM clock outside with no net in
reach, and its read pointers' repeater with no room. Three read-pointer
clock pins kept 200.35 ps of slew at typical. T8's sign-off run was stopped
before DRC.

Run T10 is T8 with the ``clk_link`` window at 1.75 to 2.30 ns, which pads
the inbound FIFO's gates with two or three delay buffers each and lets the
read pointers join the SRAM clock's repeater net, and with early branches
padded to half a delay step inside the window rather than to its middle.
Its first round is again T7's, from the flow of commit cc15ca8; its second
round is the flow of commit 3875150.

Results
=======

The table below sets T6 against T10. Sign-off figures are the command's
whole runs; clock figures are ``make check-clock-tree`` at slow.

===========================================  ======================  ======================
Figure                                       T6                      T10
===========================================  ======================  ======================
sign-off verdict                             OPEN, 26 passed         OPEN, 29 passed
setup / hold, worst mode and corner          +0.011 / -0.003 ns      +0.083 / +0.080 ns
clock slew over 150 ps at typical            12 pins, 319.12 ps      none
SRAM output load over 64 fF                  4 pins, 81.22 fF        none
clock fanout over 8                          2 pins, 16              none
clk_core skew across the hierarchy           0.937 ns                0.763 ns
clk_core insertion across the hierarchy      3.161 ns                2.954 ns
clk_link skew                                0.668 ns                0.576 ns
flat timing, both modes and corners          hold -0.003 ns          pass, +0.083 / +0.021 ns
trunk rule                                   1 net fails             1 net fails (the same)
electromigration, top                        undecided segments      pass, Metal1 79%
flat IR drop, 1.25 x peak power              8.47 / 8.35 mV          8.43 / 8.31 mV
===========================================  ======================  ======================

T10 leaves the cell count open, as every run has since the merge queue grew
(run record "Merge queue and the result burst"), and the trunk net from the last delay buffer
to ``u_chan3``'s clock pin, which every ECO routed again the same way: a
5.92 um Metal1 segment at the minimum width beside the partition's edge,
although global routing now keeps clock nets off Metal1.

Not done: ``make signoff`` has not run on these commits from a clean clone,
so T10's layout rests on the routing of T6 and the views of P11, and the
rebuilt levels of such a run would be new runs (run record "First make
signoff from a clean clone").
