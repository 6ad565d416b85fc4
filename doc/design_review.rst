==========================
Cunene-PCA design review
==========================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. A second review of the plan and the requirements
added the cases S1 to S6, and a review of the closure at the frozen outline
added R1 to R4. R5 is the capture mode, which release 1.1 left untimed and
unsimulated. The merge of release 1.2 was reviewed the same way from the
requirements and the plan, which added M1 to M4. A reading of release 1.2
as a hand-off added R6 (reset distribution) and R7 (clock arcs of the
timing views). The edge-exclusion ECO, planned on release 1.3 and deferred,
was reviewed from the interface specification and the plan's section on the
ECO alone, which added E1 to E9, and a reading of release 1.3 added R8 to
R10. Two faults seen at the ports of release 1.3 are D1 and D2, and a review
of their repair from the requirements, the plan and the interface
specification added F1 to F9. A build of the partition at a longer
checkout path added A1. Each finding
that held is listed below with its fix and the test or run that covers it.
A row stays open until that test or run passes.


1. Findings
===========

The table below lists every finding with its current state. A state names
the run that decided it.

.. list-table::
   :header-rows: 1
   :widths: 6 7 27 27 23 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - O1
     - high
     - Gain map read at the rotated accumulator address, so a pixel's gain followed the stage, not the pixel.
     - Gain map addressed by the beat number; only the accumulators use the rotated row.
     - bench ``test=gains`` (gains varying by beat, lane and channel over 44 ticks); RTL assertion ``gain_read_by_beat``
     - closed: sign-off bench at a32d043
   * - O2/L1
     - high
     - Accumulators never cleared: after power-up or re-enable the first 32 lines released undefined or stale sums.
     - Fill at reset and every enable; no hits and no haze update for 32 lines; line 33 seeds the haze.
     - bench ``test=fill`` (after reset, after a disable and re-enable, after ``rst_core_n`` alone); four-state simulation; gate simulation from random SRAM contents
     - closed: bench and four-state run pass, and gate simulation from three random starts and from all ones passes on the final netlists of the partition (run P11) and the top (run T6)
   * - O3/L5
     - medium
     - Disable applies at the next boundary, so a packet of disable, 256 gain words and enable lost most gain writes.
     - Parser holds a channel's gain and dead-time writes until the disable is applied.
     - bench ``test=reconfig``
     - closed: bench ``test=reconfig`` sweeps every cycle from 8 before to 8 after the boundary and eight sample phases; top and partition bench pass
   * - O4/L3
     - high
     - Line results carried no line number, so a channel that skipped or gained a tick was merged one line off from then on.
     - 2-bit tag on ticks returned with lines; merge files by tag; one pending tick, a second is an overrun.
     - bench ``test=stall`` (channel 1 stalled 300 cycles; one idle cycle a sample over 300 samples; enable writes swept round the tick)
     - closed: sign-off bench at a32d043
   * - L2
     - high
     - A reset of one domain alone broke the links (parser mid-packet, tvalid dropped, foreign reset into a running FIFO side).
     - Each FIFO side reset by its own domain; the other's reset arrives as a synchronized flush with a handshake; tvalid held; open line closed by a status record.
     - bench ``test=reset_core``, ``test=reset_link``, ``test=resets``
     - closed: sign-off bench at a32d043
   * - L4
     - medium
     - ``tlast`` on beat 249 with a pending tick put a port B read of an address in the same cycle as the port A write to it.
     - Forward in-flight port A writes to a port B read of the same address in its issue cycle or the next.
     - bench ``test=framing``; RTL assertion ``write_read_apart``
     - closed: sign-off bench at a32d043
   * - B1
     - medium
     - Hold planned at fast only; SRAM input hold reaches 1.05 ns at slow, leaving about -0.1 ns on about 120 SRAM pins a partition.
     - Setup and hold repaired at both corners in both modes; about 0.8 ns of hold delay on flop-to-SRAM inputs.
     - sign-off timing, hold at slow on the SRAM pins, both levels
     - closed: the partition meets hold at every corner in both modes (+0.021 ns, run P11, SIGNOFF PASS); the top, which missed by 0.003 ns at slow on one event-FIFO SRAM address pin in run T6, meets hold at every corner and mode in the sign-off run of T10, and flat timing across the hierarchy passes in both modes at both corners (run T10)
   * - B2
     - medium
     - The TopMetal1 run inside a partition was measured at neither level.
     - Top grid carries vertical current on its own TopMetal1; partition sources at the TopMetal2 crossings; flat IR as a check.
     - partition IR with crossing sources; flat IR of the die
     - closed: the partition's IR run is fed at the crossing points and drops 0.039% (run P19). The flat run with each cell at 1.25 times its sign-off power found the channels' VSS straps missing over the partitions (32.90 mV on T17); with them restored the die drops 20.64 mV (VDD) and 20.11 mV (VSS) against 24 mV (run T18), more than the levels' shares add up to
   * - B3
     - medium
     - North and south taps at the same x: the inner net's stub crossed the other net's outer strap.
     - Outermost strap broken round the other net's stubs; stubs sized for the tap current and TM2.bR.
     - power-grid check; sign-off DRC at the tap sites; the TM2.bR check
     - closed: taps reach the mesh with every crossed strap broken round them; the top's grid check, DRC and the TM2.bR check (closest pair 5.000 um) pass (run T6)
   * - B4
     - low
     - Threshold code read by the tick from a table 2 mm from partition 3 could not arrive with the tick.
     - Table read every slot and the code held.
     - top timing to the partitions' tick-code inputs; bench ``test=ticks`` (a code per zone); RTL assertion ``code_with_tick``
     - closed: bench passes; the top's whole sign-off run meets setup at every corner and mode, tick-code paths included (run T6)
   * - B5
     - low
     - The top's 54% is not the sign-off utilization, which counts partitions as macros.
     - Top utilization defined as its own cells and SRAMs over the strip less the keep-out.
     - floorplan check in CI, shown failing once on a bad floorplan
     - closed: floorplan check in CI, failed on a turned macro and a moved pin
   * - S1
     - high
     - A gain write to an enabled channel was held for a disable that could only arrive behind it; a disable waiting for a stopped stream held the next write. The inbound link blocked until a reset.
     - A write to an enabled channel is dropped with the configuration-error bit; a pending disable is applied after 1,024 cycles without a count beat.
     - bench ``test=reconfig``
     - closed: sign-off bench at a32d043
   * - S2
     - high
     - A reset of one domain alone let the other side see the reset pointer before the flush request, and read a stale word.
     - Pointer synchronizers one stage longer than the flush request; the arriving request blocks reads until the handshake ends.
     - bench ``test=resets``, ``test=reset_link``; RTL assertions ``write_reset_after_flush`` and ``read_reset_after_flush`` on each side of both FIFOs, which need a pointer reset by the other domain to arrive a cycle after the flush has blocked the reading side; crossing structure check
     - closed: bench passes with the assertions at db17559 (16 of 16), and fails in ``test=fill``, ``reset_core``, ``reset_link`` and ``resets`` when the pointer synchronizers are cut to the request's two stages; the crossing check on the top's final netlist passes with the handshakes, Gray pointers and FIFO words listed (run T6)
   * - S3
     - high
     - With two merge line buffers, a stopped channel let line L+2 overwrite line L's hits before its records were written.
     - Four line buffers, one for each tag value.
     - bench ``test=stall`` (channel 3 stopped while enabled); RTL assertion ``buffer_written_out``
     - closed: sign-off bench at a32d043
   * - S4
     - high
     - After a long pause in a channel's stream, a pending line came back with the tag of a newer line and was merged into it.
     - A channel drops a line's remaining results once the second later tick has arrived.
     - bench ``test=stall`` (a pause of 1,100 cycles with a tick pending)
     - closed: sign-off bench at a32d043
   * - S5
     - medium
     - A full event FIFO dropped the record that carried ``tlast``, so two lines joined into one packet.
     - A record without the last bit is stored only while two entries are free.
     - bench ``test=backpressure``; RTL assertion ``room_for_last``
     - closed: sign-off bench at a32d043
   * - S6
     - high
     - A sample cut short after a tick left half the leaving row uncleared, giving a double integral 32 ticks later.
     - A release flag on each of the row's eight words until it is released; no tick is applied before all eight are done.
     - bench ``test=framing``
     - closed: sign-off bench at a32d043
   * - R1
     - medium
     - The partition height did not follow from the plan's own formula: 1,049,563 um2 over 878.4 um of core width is about 1,195 um, where 1,232 um of core was built, and the strip kept a 9% repair allowance where placement used 6%. Both levels stood about 3% over the specification's utilization (50.4% and 52.5% placed).
     - Outline derived again from the frozen netlist's placed areas: 317 rows of partition core (880.32 x 1,205.82 um) and a 167-row strip (3,670.08 x 1,905.12 um); die-area goals of 1,061,600 and 6,992,000 um2 in sign-off; the target check holds placed utilization to one point.
     - sign-off ``goals`` at both levels; ``make check-targets``, which fails on P16's placed database (50.4% against 51.0 to 53.0%)
     - closed: P18 and P19 (51.9% placed, 1,061,507 um2) and T17 and T18 (53.7% placed, 6,991,943 um2) pass the sign-off goals and the target check, SIGNOFF PASS at both levels
   * - R2
     - medium
     - The clock ECO held the top's sinks in a window of fixed times (2.35 to 2.92 ns). Once the tree moved, clk_core skew across the hierarchy rose to 0.790 ns against 0.8 ns (run T15).
     - The window follows from the routed tree in the first round: it ends at the latest sink or partition register and starts where the early arrival lies 0.72 ns below that end, in both domains. The last round only gives early leaves and sinks delay buffers.
     - ``make check-clock-tree`` at slow and fast, 0.75 ns or less in both domains
     - closed: T18 gave clk_core 0.759 ns at slow, because a leaf that the slew pass moved arrived 0.2 ns earlier than estimated, and the clock tree check now fails above 0.75 ns on it. With the pad-only third round, T20, built by ``make signoff`` of e225712, gives clk_core 0.726 ns and clk_link 0.641 ns at slow (0.339 and 0.295 ns at fast, insertion 2.982 and 2.213 ns)
   * - R3
     - medium
     - The partition's constraints left removal of rst_core_n unchecked as if the release were asynchronous, but the release comes from the top's synchronizer on clk_core.
     - Recovery and removal are clocked checks on the partition's reset port in func; the flat timing lists recovery and removal of every reset pin of both levels.
     - sign-off ``slack`` of the partition; ``make check-flat-timing`` (reset section), which fails when removal is taken off the reset pins (fault ``reset_removal``)
     - closed: partition SIGNOFF PASS (runs P18 and P19); flat timing passes in both modes at both corners, worst recovery 1.622 ns and removal 0.277 ns in T17, 1.748 ns and 0.333 ns in T18
   * - R4
     - medium
     - The sign-off command does not see antenna violations on nets that cross a partition's edge, and the kit's deck counts a driver that only a higher metal joins.
     - A stricter copy of the kit's antenna deck, made at run time, runs on the final GDS of both levels (``make check-antenna-strict``), and the flow protects every pin whose gate the router cannot see (row A1).
     - ``make check-antenna-strict``, which fails on a marker over 220 (``make check-antenna-strict-faults``)
     - closed: T18 passes with one gate over 200, the threshold SRAM's A_ADDR[6] at 205.0, which stands with its reason in run record "Release 1.0"; T17 passed at 198.5 and T15 at 199.2. The working checkout's build T16 failed at 243.2 on a tie net into a partition SRAM's BIST address, a build that the clean clones do not repeat
   * - R5
     - medium
     - Capture (``scan_en`` 0, ``test_mode`` 1) was neither timed nor simulated, although ``test_mode`` bypasses both reset synchronizers, so that every flop's reset comes straight from ``rst_core_n`` or ``rst_link_n``.
     - Capture constraints at the 40 ns shift period, with both resets timed from the falling edge of their own clock and without the functional reset exception. A capture session of the flat timing at slow and fast checks recovery and removal on every reset pin and fails on a pin released by anything but the two die pins. A capture simulation of each level's final netlist loads random chains, pulses one clock per domain and compares every flop with the next state taken from its pins before the edge.
     - ``make check-flat-timing`` (capture sessions), which fails with the functional reset exception, with the bypass off and with the link reset released 0.5 ns before a capture edge (``make check-flat-timing-faults``); ``make capture-sim`` at both levels, which fails on a copy of the netlist with one flop's SCE tied high and names that flop (``make capture-sim-faults``)
     - closed: on T20's final files capture passes at both corners (worst recovery 10.187 ns and removal 19.949 ns, hold +0.112 / +0.024 ns at slow / fast), and the capture simulation passes on P20 (2,698 flops) and T20 (21,818 flops in two patterns) with no flop X
   * - M1
     - high
     - The plan's result store gave entries no valid state, so a channel that is missing from a line, or was disabled at its tick, would carry the hits of the line that last used the buffer.
     - Every entry has a written flag, reset with the core and cleared when its buffer opens, and only written entries carry hits; the plan states it (section 4.1).
     - bench runs ``gains``, ``fill``, ``reconfig``, ``stall``, ``framing`` and ``reset_core``, and the burst bench, all of which fail on a copy of the RTL whose records ignore the written flags
     - closed: the RTL of 50ea3e7 holds the flags; the locked bench passes 16 of 16, and the copy without them fails 6 of 16 runs and every burst run
   * - M2
     - high
     - The plan still sized the north strip from release 1.1's 991,768 um2 of top cells, which would leave release 1.2's top near 40% of its strip and fail the target check.
     - The strip is derived from release 1.2's netlist, 782,303 um2 with repair, at 525.42 um; the die is 3,670.08 x 1,799.28 um (section 7.1). The locked die-area bar stays at release 1.1's 6,992,000 um2.
     - ``make check-targets`` on the placed top (utilization within one point of 54%)
     - closed: the placed top of run T22 measures 53.8% (``make check-targets``, band 53.0 to 55.0%)
   * - M3
     - medium
     - The interface specification gives neither the cycle in which a line closes nor the order of a status request that arrives as a line closes, so two readings order the records differently.
     - Section 6.1 of the interface specification describes the result store and gives the close as 6 cycles after the last expected result beat leaves ``line_*``, or 81 cycles after tick L+2 leaves the generator. A status request that reaches the merge in the close cycle or earlier goes ahead of the line's records, and one a cycle later follows them. The RTL and the reference model are unchanged, and the model accepts either order.
     - bench ``tests/line_close`` (``make check-line-close``), which puts a request at offsets -1, 0 and +1 of both kinds of close and fails at offset 0 on a copy of the RTL with the order swapped (``make check-line-close-faults``)
     - closed: ``make check-line-close`` passes with seeds 1 and 2 (75 and 81 closes), and the faulty copy is caught at offset 0 with both seeds
   * - M4
     - low
     - The plan bounded a line's records at 36 cycles after its close, which misses a status record that goes ahead of the line.
     - The bound is 37 cycles, still far inside the 176 cycles between the latest close and the next tick.
     - assertion ``buffer_written_out`` in every bench run
     - closed: the locked bench and the burst bench pass with the assertion
   * - R6
     - medium
     - In P22 the partition's worst setup endpoint is reset recovery, +0.134 ns: ``rst_core_n`` reaches its 1,267 reset pins through ten levels of placement buffers, mostly ``buf_1``, 3.169 ns from the pin, while the functional paths keep +0.316 ns. The top's core and link resets have the same structure.
     - A placement step (``flow/scripts/reset_tree.tcl``) takes off the placement buffers of every reset net and builds a tree by band: leaves of at most 8 pins, branches, one buffer a band in the east channel and a root beside the driver. The partition's ECO repairs setup to 0.35 ns and hold to 0.035 ns. Targets at slow: ``rst_core_n`` to the latest reset pin 1.5 ns at most, recovery +1.0 ns at least, worst setup a functional path of +0.316 ns at least, hold and removal at both corners no worse than +0.024 ns.
     - the release build's sign-off run of the partition and the flat timing (run records "Reset trees" and "Release 1.3")
     - closed: in ``make signoff`` of commit 9fbbd85, the release 1.3 build, P27's sign-off run gives 1.270 ns from ``rst_core_n`` to the latest reset pin, recovery +2.118 ns, worst setup +0.399 ns on a functional path, hold +0.036 ns and removal +0.228 ns at fast, and flat timing +0.399 / +0.036 ns with removal of +0.650 ns or more in every partition (run records "Release 1.3, first build" and "Release 1.3")
   * - R7
     - medium
     - The top's slow Liberty view gives a ``min_clock_tree_path`` of 0.967 ns on ``clk_core`` where the earliest register or SRAM clock pin is at 2.211 ns in the flat sessions, and no check compares a view's clock arcs with the layout.
     - ``write_timing_model`` drops a partition's own tree when the partition's clock pin is the extreme sink, so a level with partitions rewrites its arcs from the full latency of every sink. The hand-off check measures every register and SRAM clock pin at each corner and fails on an arc off by more than 5% or 50 ps. The clock insertion and skew check adds the typical corner.
     - ``make handoff-all`` in the release build, and ``make check-handoff-faults`` with one arc altered (run record "Clock tree arcs of the timing views")
     - closed: ``make handoff-all`` in ``make signoff`` of commit 9fbbd85, the release 1.3 build, holds 12 arcs of the partition and 24 of the top within 0.001 ns of the final databases (top slow ``clk_core`` early rise 2.263 ns), and ``check-clock-tree`` passes at slow, typical and fast (run records "Release 1.3, first build" and "Release 1.3")
   * - E1
     - high
     - The ECO copies the whole fan-in cone (594 cells) with no location. Only cells with a pin on a cone input or a D net have a placed neighbour, so the comparators' inner gates have no nearest pin and their places, and the +0.349 ns setup target, depend on the order in which a tool happens to place them.
     - The plan's method places the new cells level by level from the cone's inputs, each at the centre of its placed pins, then legalizes them with every other cell locked (plan, section 11.2). The cone copy stays, because the ECO is made from the resynthesized RTL and no tool computes a smaller patch.
     - the ECO stage's report and the ECO partition's sign-off timing
     - deferred with the ECO (plan, section 11)
   * - E2
     - medium
     - The new cone comes from the synthesized netlist without the placement repair buffers that release 1.3's flow gave the old one, and the plan had no repair step and no budget for it or for antenna diodes.
     - The ECO repairs slew, capacitance and timing on the new cells' nets with buffers and sizes of new cells only, and repairs antennas on the nets routed again; the plan's estimate counts about 20 repair buffers inside the goal for added cells.
     - the ECO stage's report, the ECO partition's sign-off electrical, timing and antenna checks
     - deferred with the ECO (plan, section 11)
   * - E3
     - medium
     - The interface specification said only that the threshold table is read once a slot, so a THRESHOLD write near the read could apply from either tick and the one-cycle wait could not be tested.
     - Interface specification section 5 gives the read cycle (cycle 2 of every slot, the tick's leaving cycle counted as 0), which tick a write in cycles 1, 2 and 3 applies from, and the 64-cycle guard from the beat on ``link_rx``.
     - the patched bench's THRESHOLD write sweep around the slot's read
     - open: the text stands, and the bench case belongs to the deferred ECO
   * - E4
     - medium
     - Section 4.4 said that a masked channel is never reported missing, which holds only when the channel delivers all eight beats: an overrun tick, an applied disable or late beats leave the line incomplete and the unchanged top sends a cause-2 record.
     - Section 4.4 gives the cause-2 record for a masked line that is not delivered in full, and that an overrun tick's code is never used.
     - the patched bench with a masked line behind an overrun and with late beats
     - deferred with the ECO (plan, section 11)
   * - E5
     - low
     - A status request that meets the close of a line without records had no stated order, because the specification's order rule speaks of the line's records.
     - Section 6.1 states that a line without records holds the record builder for two cycles after its close, and that a request in those cycles is served after them. The RTL is unchanged.
     - bench ``tests/line_close`` and the patched bench's all-channel mask case
     - open: the text stands, and the bench case belongs to the deferred ECO
   * - E6
     - low
     - The ECO's timing targets were given without release 1.3's figures, and a flat bound of release 1.3 less 50 ps could pass a partition path that the partition bound rejects, or hide a change of the top's own paths.
     - Plan section 11.3 lists release 1.3's figures beside each bound; the flat figures take the partition's bounds, and the top's own figures must equal T37's.
     - the ECO levels' sign-off runs and the flat timing of the ECO'd die
     - deferred with the ECO (plan, section 11)
   * - E7
     - low
     - Software cannot tell a part without the mask from a part with it, and code 255 gives hits without the mask for ``thr_shift`` up to 9.
     - The specification is to say that no register reports the mask, so the host must know it from the part. A release field would change the top, which the ECO keeps.
     - none: a documented limitation
     - deferred with the ECO (plan, section 11)
   * - E8
     - low
     - The haze was written both as a raw 24-bit register (in the update) and as a 16.8 value (in the residual and the 33rd line's load), which give different residuals.
     - Sections 4.3 and 4.4 give every formula on the raw register: R = max(I - (H >> 8), 0), and the 33rd line loads H = I x 256. The RTL and the model are unchanged.
     - bench ``test=fill`` and ``test=gains`` on the unchanged model
     - closed: by the specification's text
   * - E9
     - low
     - The plan said the detector holds the code until the line's last beat leaves, which allows a design that loads the code of an overrun tick, or that never frees a slot whose last beats are dropped.
     - Plan section 11.1 states that only a tick that takes a line slot loads its code, and that the slot keeps it until a later tick takes the slot.
     - the patched bench with an overrun tick of another code
     - deferred with the ECO (plan, section 11)
   * - R8
     - medium
     - The top's worst supply segment, the Metal1 VSS rail of the top row at (1820.60, 1784.16), went from 71% of the electromigration bar in T32 to 81% in T37 with its cause untraced. In T42 (release 1.5) the worst segment is a Metal1 VSS pin finger of a standard cell near it, at (1829.46, 1777.10), at 76%.
     - to be traced
     - the electromigration check on T37 and on release 1.2 rebuilt
     - open
   * - R9
     - medium
     - The flat IR drop of the die (1.70% in release 1.5) exceeds the sum of the levels' own figures (0.038% and 0.43%) and the plan's 1.6%.
     - to be split into the top's and the partition's parts
     - the flat IR run
     - open
   * - R10
     - medium
     - Builds repeat only in a checkout at the same path.
     - Placement gives one database from every checkout path of up to 15 characters and another from every longer one (run record "Build path dependence"). A trial fix that runs each stage in a 15-character working folder repeats P27 from a 41-character path, but is not in the tree, so a build that must repeat a release runs in a checkout path of at most 15 characters.
     - the partition through placement in checkouts at several paths
     - open: the fix is not in the tree
   * - D1
     - high
     - A status request (0x02000000 with ``tlast``) followed in the next ``clk_link`` cycle by an unknown opcode (0xFF000000 with ``tlast``) gives a record with packet error 1, and the next request's record 0. The parser took the next header one cycle after the merge took the request, while the packet error enters the record and is cleared three cycles later, at its write to the event FIFO.
     - The parser holds the packets behind a request until its record is written to the event FIFO (interface specification, section 6.2), so no packet behind the request changes any status field before the write, and an error that arrives before the write is still reported.
     - bench ``tests/status_order`` (``make check-status-order``), and its faults run on a copy of the RTL that releases the parser when the merge takes the request
     - closed: ``make check-status-order`` passes on the repair and fails on release 1.3's RTL and in its faults run, and T38 passes the sign-off command's checks but the record, which was then renewed (run record "Release 1.4, trial build"); release 1.4's build runs the bench in ``make signoff`` and gives SIGNOFF PASS (run record "Release 1.4")
   * - D2
     - high
     - With ``link_rx_tvalid`` held high, a ``rst_core_n`` assertion just after a ``clk_link`` edge lets three beats be transferred at the next three edges, and four when a synchronizer's first stage resolves late, against the 2 that the specification allowed. Each beat is lost with the FIFO's contents. ``link_tx`` offers followed the same path.
     - A ``clk_link`` reset synchronizer of ``rst_core_n`` gates the next state of ``link_rx_tready`` and of a new ``link_tx`` offer, so both stop at the first ``clk_link`` edge after the assertion, or the second when the assertion falls within its setup time (plan, section 2.2, and interface specification, section 7). The port registers change only at clock edges.
     - bench ``tests/reset_edge`` (``make check-reset-edge``), and its faults run on a copy of the RTL without the gate; the RTL assertions ``ready_low_in_core_reset`` and ``no_offer_in_core_reset`` in every bench run
     - closed: ``make check-reset-edge`` passes on the repair and fails on release 1.3's RTL and in its faults run, and both assertions hold in every bench run of T38's sign-off (run record "Release 1.4, trial build"); release 1.4's build runs the bench in ``make signoff`` and gives SIGNOFF PASS (run record "Release 1.4")
   * - F1
     - high
     - A status record dropped at a full or flushing event FIFO is never written, so a parser that waits for the write would hold the inbound link until a core reset.
     - The hold ends when the record is written or dropped (section 6.2), and only a written record clears the dropped count and the packet error.
     - bench ``tests/status_order`` with the event FIFO full
     - closed: the full-FIFO case of ``tests/status_order`` passes, and fails on a copy that waits for a stored record
   * - F2
     - medium
     - The dropped count and packet error are cleared when the requested record is written, so a link reset that flushes it before it is read loses both values and the answer.
     - None in this repair: it is release 1.3's behaviour, and section 7 says that a link reset loses the records in both FIFOs. Listed as a limitation.
     - none
     - open: a limitation of the interface
   * - F3
     - medium
     - The plan did not say which registers the new gate reaches. If it reached the record data or the FIFO read, flops settling apart after an assertion inside the setup window could offer a record twice or lose the closing record.
     - The gate feeds only the D inputs of ``link_rx_tready`` and ``link_tx_tvalid``; data, FIFO read and line tracking do not depend on it, and the reset pins' 3 ns maximum delay bounds the path (plan, section 2.2). Section 7 says the event FIFO can be read until the flush reaches the link side.
     - RTL assertions ``no_offer_in_core_reset`` and ``offer_held`` in every bench run, and the top's sign-off timing of the path
     - closed: the assertions hold in every bench run, and T38's sign-off timing holds the path under the 3 ns bound
   * - F4
     - medium
     - Section 7 said that ``link_rx_tready`` is low while either FIFO side is in reset, but a beat is still taken at the first edge after a core reset assertion.
     - Section 7 gives the rule from the first edge after the assertion, and says that the link side, which is not in reset, takes such beats and the flush discards them.
     - bench ``tests/reset_edge``
     - closed: ``tests/reset_edge`` takes exactly 1 beat after the assertion at four offsets
   * - F5
     - medium
     - Section 7 did not say whether beats taken after the assertion count for the inbound side's packet state, which decides the discard after the flush.
     - Section 7 says that they count.
     - bench ``tests/reset_edge``
     - closed: the two packet-state cases of ``tests/reset_edge`` pass, and fail on release 1.3's RTL
   * - F6
     - medium
     - Section 6.2 said that a record shows the effect of every earlier packet, but its enabled field follows an enable write only at a sample boundary.
     - Section 6.2 limits the rule to register writes and sticky-bit clears, and says that the enabled field is the applied enable.
     - none: a statement of the specification
     - closed: by the specification's text
   * - F7
     - low
     - Nothing said that a beat taken after the assertion and still in the port register is discarded.
     - Section 7 says that every beat taken before the flush completes is discarded.
     - bench ``tests/reset_edge``
     - closed: ``tests/reset_edge`` finds no beat taken at the assertion parsed after the flush
   * - F8
     - low
     - Section 7 gave the window as a setup time, which a bench at the pin cannot measure, and read as if no record could ever be offered again; the plan said the new synchronizer releases long before the flush, without a bound.
     - Section 7 gives a 3 ns window at the pin and holds the ports until the flush completes; the plan says that a port opens when both the synchronizer and the flush have released.
     - none: a statement of the specification
     - closed: by the specification's text
   * - F9
     - low
     - Section 9 did not list the packet error and the dropped count, and section 3.1 did not name the status hold among the causes of a late write and of ``link_rx_tready`` falling.
     - Section 9 lists both as unable to meet, with the reason, and section 3.1 names the status hold. The service rate of back-to-back requests is not given.
     - none: a statement of the specification
     - closed: by the specification's text, except the service rate
   * - A1
     - high
     - The partition of commit 4198c83, built at a 31-character path (run P30), has the gain SRAM's ``A_ADDR[6]`` at 243.6 and its tied ``A_BIST_ADDR[5]`` at 233.0 in the strict antenna deck, while the router reports no antenna violation. The router's check sees no gate or wire inside an SRAM or a partition, and ``make signoff`` judged only the top's GDS.
     - Every SRAM and partition input gets a diode beside it, or a tie cell of its own where it is tied, and every gate that an SRAM or partition output or an input port drives gets a diode beside it, at both levels, before and after the route's repairs and after each ECO round. ``make signoff`` runs the strict deck on the partition's GDS too.
     - ``make check-antenna-strict`` at both levels in ``make signoff``
     - closed: ``make signoff`` of release 1.5 (runs P35 and T42) passes the strict deck on the partition's GDS at 197.3 and on the top's at 199.4, with no SRAM or partition pin among the ten worst gates, and gives SIGNOFF PASS at both levels; the partition at a 30-character path (run P32) passes at 198.6, and P30's GDS fails at 243.6 (run records "Antenna diodes at block pins" and "Release 1.5")
