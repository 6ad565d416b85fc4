==========================
Cunene-PCA design review
==========================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. A second review of the plan and the requirements
added the cases S1 to S6. Each finding that held is listed below with its fix
and the test or run that covers it. A row stays open until that test or run
passes.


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
     - closed: the partition's IR run is fed at the crossing points and drops 0.085% (run P11); the flat run of the routed die drops 8.47 mV (VDD) and 8.35 mV (VSS) at 1.25 times peak power against 24 mV (run T6)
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
