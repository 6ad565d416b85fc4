======================================
Cunene-PCA interface specification
======================================

Cunene-PCA takes four photon-count streams, one from each collection
channel's 32 x 32 TDI counter array, and a radius word from the stage
controller. It sends 64-bit event records on an outbound AXI4-Stream link and
takes configuration packets on an inbound AXI4-Stream link. This document
gives what is seen at the ports of the top level (``cunene_pca``) and of the
channel partition (``pca_channel``), the configuration registers and the
record formats, fully enough to verify the design from. Cycle numbers count
``clk_core`` edges unless a clock is named.


1. Top-level ports
==================

The top-level ports are listed below. All ports except the clocks and resets
are sampled or driven by flip-flops at the boundary.

=====================  =====  =====  =========  =============================================
Port                   Dir    Width  Clock      Function
=====================  =====  =====  =========  =============================================
``clk_core``           in     1                 core clock, 133 MHz (7.518 ns)
``clk_link``           in     1                 link clock, asynchronous to core
``rst_core_n``         in     1      async      core-domain reset, active low
``rst_link_n``         in     1      async      link-domain reset, active low
``cnt<k>_tvalid``      in     1      clk_core   count beat valid, channel k = 0 to 3
``cnt<k>_tdata``       in     32     clk_core   four 8-bit pixel counts, byte i in lane i
``cnt<k>_tlast``       in     1      clk_core   last beat of a sample (beat 255)
``radius``             in     16     clk_core   radius word from the stage controller
``link_rx_tvalid``     in     1      clk_link   inbound AXI4-Stream valid
``link_rx_tdata``      in     32     clk_link   inbound data
``link_rx_tlast``      in     1      clk_link   last beat of a configuration packet
``link_rx_tready``     out    1      clk_link   inbound ready
``link_tx_tvalid``     out    1      clk_link   event AXI4-Stream valid
``link_tx_tdata``      out    64     clk_link   event or status record
``link_tx_tlast``      out    1      clk_link   last record of a line, or a status record
``link_tx_tready``     in     1      clk_link   event ready
``scan_en``            in     1      (static)   scan shift enable; 0 in functional mode
``test_mode``          in     1      (static)   test mode; 0 in functional mode
``scan_in``            in     31     (shift)    scan chain inputs
``scan_out``           out    31     (shift)    scan chain outputs
=====================  =====  =====  =========  =============================================

``clk_link`` may run at any frequency above half of the ``clk_core``
frequency (66.5 MHz) up to 100 MHz, with no phase relation to ``clk_core``.

The count streams are valid-only: they have no ready, and a beat is taken in
every cycle in which ``cnt<k>_tvalid`` is high. The links follow the
AXI4-Stream rules: a transfer happens on a ``clk_link`` edge with both
``tvalid`` and ``tready`` high, and ``tvalid``, once high, stays high with
stable ``tdata`` and ``tlast`` until that transfer.

In functional mode ``scan_en`` and ``test_mode`` are held at 0, and
``scan_out`` carries no meaning. Scan chain k (0 to 15) belongs to partition
k / 4, chain k mod 4; chains 16 to 28 are the top's ``clk_core`` chains and
chains 29 and 30 its ``clk_link`` chains.


2. Count stream and sample framing
==================================

A sample is 256 beats. Beat n (0 to 255) carries TDI stage n / 8 and columns
4 (n mod 8) to 4 (n mod 8) + 3, with the count of column 4 (n mod 8) + i in
byte i of ``tdata`` (bits 8i + 7 to 8i). Beats may be separated by idle
cycles.

Each channel numbers beats with its own beat counter, which starts at 0
after reset and counts every accepted beat, whether the channel is enabled
or not. A sample ends, and the counter returns to 0, after a beat with
``tlast`` high or after beat 255. A sample that ends on a beat other than
255 with ``tlast``, or on beat 255 without ``tlast``, is a framing error: the
channel sets its sticky framing-error bit and the next beat is beat 0. The
point between two samples is the sample boundary. A channel takes the
boundary when it accepts the first beat of the next sample, so a tick or an
enable change that arrives in idle cycles after a sample's last beat is
applied at that first beat. A tick whose ``tick_valid`` reaches the partition
in the same cycle as that beat is on ``cnt<k>_tvalid``, or later, waits for
the following boundary and is no overrun of a tick applied there. An enable
change that reaches the partition's ``cfg_enable`` in that cycle is applied
at that beat, a disable only under the conditions of section 3.4.


3. Configuration packets
========================

3.1 Packet format
-----------------

Configuration arrives on the inbound link in packets. The first beat of a
packet is its header, and the beat with ``link_rx_tlast`` high ends it.

=========  =====================================================
Bits       Header field
=========  =====================================================
31:24      opcode: 0x01 write, 0x02 status request
23:16      reserved, written as 0 and ignored
15:0       start address (write), ignored (status request)
=========  =====================================================

A write packet carries data beats after its header. Data beat j is written to
the start address plus j. The address counts modulo 2^16, so a packet that
runs past 0xFFFF goes on at 0x0000. A write header with ``tlast`` writes
nothing. A status request asks for one status record (section 6.2); beats
after its header up to ``tlast`` are ignored. A packet with any other opcode
is discarded up to and including its ``tlast`` beat and sets the
packet-error bit. A data beat whose address is not in the map of section 3.2
is dropped and sets the packet-error bit; the rest of the packet is still
written.

Writes take effect in packet order, each within 64 ``clk_core`` cycles of its
beat's transfer on ``link_rx`` unless the parser holds it (section 3.4), a
status request ahead of it waits for its record (section 6.2), or the
inbound FIFO holds older beats. The inbound link can take one beat every
``clk_link`` cycle. ``link_rx_tready`` falls while the 16-entry inbound FIFO
is full, which happens when the parser holds a channel write (section 3.4)
or a status request, or when beats arrive faster than the core side takes
them.

3.2 Address map
---------------

The word addresses below are the start addresses of write packets.

===================  ==============  ========================================================
Address              Name            Contents
===================  ==============  ========================================================
0x0000               CHAN_ENABLE     bits 3:0, enable of channels 3 to 0; reset 0
0x0001               TICK_SCALE      bits 15:0, tick-rate scale; reset 0x0100
0x0100 to 0x01FF     THRESHOLD[z]    zone z: byte k is the threshold code of channel k
0x1000 + 0x400 k     channel k       channel-local address a = 0x000 to 0x111 (section 3.3)
  + a
===================  ==============  ========================================================

Addresses 0x0002 to 0x00FF, 0x0200 to 0x0FFF and channel-local addresses above
0x111 are not in the map. Writes of unused bits are ignored. The threshold
table is an SRAM and is undefined after power-up, so it must be written
before the first enable.

3.3 Channel registers
---------------------

Each channel has the registers below, written through the parser at
0x1000 + 0x400 k + a.

=================  ==============  =================================================  ===================
Local address a    Name            Contents                                           Reset
=================  ==============  =================================================  ===================
0x000 to 0x0FF     GAIN[n]         byte i: gain of lane i in beat n, unsigned 1.7      undefined (SRAM)
0x100 to 0x10F     DEADTIME[s]     bits 11:0 base, bits 23:16 slope of segment s       base 16 s, slope 1
0x110              DETECT          bits 3:0 haze_shift, bits 11:8 thr_shift             0x0000
0x111              STATUS_CLEAR    write 1 to clear: bit 0 overrun, bit 1 framing       (write only)
                                   error, bit 2 configuration error
=================  ==============  =================================================  ===================

The gain map is an SRAM. It is undefined after power-up and must be written
in full before a channel is first enabled. A gain word belongs to a physical
pixel group: GAIN[n] scales beat n of every sample, whatever the rotation of
the accumulators.

The reset value of the dead-time table is the identity (a count c gives
corrected value c). DETECT applies to a line when the write's ``cfg_valid`` reaches the channel
no later than 5 cycles after the count beat that releases the line's first
word is captured, and otherwise from the next line.

3.4 Writes to a running channel
-------------------------------

GAIN and DEADTIME can be written only while a channel is disabled, because
the gain map's single port is read on every beat. The parser treats a write
to GAIN or DEADTIME of channel k as follows.

================================  ============================================================
State of channel k                Outcome
================================  ============================================================
enable bit 1                      dropped; the channel's configuration-error bit is set
enable bit 0, disable pending     held, with the inbound link stalled, until the channel
(applied enable still 1)          reports its disable as applied; then written
enable bit 0, applied enable 0    written
================================  ============================================================

DETECT and STATUS_CLEAR can be written at any time. A write of
CHAN_ENABLE reaches the channels with the same latency as a tick, so a tick
and an enable change leave the generator in a fixed order.

The applied enable falls at the first sample boundary at which no tick is
pending and no line is being released, or after 1,024 cycles in which the
channel takes no count beat, whichever comes first. The idle cycles are
counted from the last count beat, also when the disable arrives later. A pending tick is then
dropped without a line. A disable can thus be applied, and held writes
released, even when the counter array has stopped in mid-sample. Setting
the enable bit again before the disable is applied cancels it, and no fill
starts.


4. Channel function
===================

4.1 Correction and accumulation
-------------------------------

Each pixel count c (8 bits) of an enabled channel is processed as follows.

1. Dead-time correction: s = c[7:4], o = c[3:0], and
   d = min(base[s] + slope[s] x o, 4095), 12 bits.
2. Gain: p = floor((d x g + 64) / 128), 13 bits, where g is the pixel's
   8-bit gain from GAIN[n].
3. Accumulation: a = min(acc + p, 65535) into the pixel's 16-bit accumulator,
   or a = p when the accumulator is cleared (stage 0 after a tick, or the fill).

The accumulator of stage s for a pixel moves with the line: a tick shifts
every line one stage. A count reaches its accumulator write 5 cycles after the
edge that captures it in the channel's input register, within the 7 cycles
that the specification allows.

4.2 Ticks and lines
-------------------

A tick (section 5) that arrives while the channel's enable bit is set is
pending until the next sample boundary, where it is applied: every line moves
one stage, and the line that leaves stage 31 is released during beats 0 to 7
of the next sample, as that sample's stage 0 is cleared. The released values
are the line's integrals I[c] for columns 0 to 31. A channel holds at most
one pending tick. A tick that arrives while another is pending is dropped and
sets the overrun bit; it is answered by no line. A tick that arrives while
the enable bit is clear is ignored. A tick already pending when the enable
bit is cleared stays pending and is applied at the next boundary, since a
disable is applied only at a boundary with no tick pending; only the idle
timeout of section 3.4 drops it. In a channel whose enable is not applied, a
pending tick stays pending, through the idle timeout too, and is applied at
the boundary where the enable is next applied, as the first line of the fill.

A release covers eight accumulator words. Each word is released and cleared
when stage 0 of its column group is next accumulated, even if a framing error
cuts the sample short, so a release can run on into the next sample. No
further tick is applied until all eight words of the line have been released.

4.3 Fill
--------

At reset and whenever the enable is applied, the accumulator contents are
unknown or stale. The fill runs from the boundary at which the enable is
applied to the end of the first sample that reaches beat 255, so a sample cut
short by a framing error extends it. Every accumulator write in the fill
stores the count alone, so all 256 words are written once. The first 32 lines answered after the
enable carry no hits and all-zero sums, and leave the haze registers alone.
The 33rd line loads the haze registers (H[c] = I[c] x 256) and also carries no hits
and zero sums. Detection starts with the 34th line.

4.4 Detector
------------

For each released line:

- residual R[c] = max(I[c] - (H[c] >> 8), 0), where H[c] is the 24-bit haze
  register of column c, which holds the haze in unsigned 16.8 fixed point
  and is reset to 0;
- haze update H[c] = H[c] + ((I[c] x 256 - H[c]) >> haze_shift), with an
  arithmetic (floor) shift of the signed difference;
- sum S[c] = R[c-1] + R[c] + R[c+1], 18 bits, with R[-1] = R[32] = 0;
- hit when S[c] > code x 2^thr_shift, where code is the threshold code that
  came with the tick that released the line.

R uses the haze before the line's update.

4.5 Enable and status
---------------------

The enable, when set, is applied at a sample boundary. The applied enable,
the overrun bit, the framing-error bit and the configuration-error bit are
reported in every status record. The three error bits are sticky and are
cleared by a write to STATUS_CLEAR.

4.6 Late lines
--------------

The merge closes a line at the second tick after it (section 6.1). A channel
that is still releasing a line when the second later tick arrives drops the
line's remaining result beats, since they would be filed against a later line
with the same tag. Every tick that reaches the channel counts here, whatever
the enable bit. A result beat that would leave ``line_*`` in the third cycle
after that tick's ``tick_valid`` or later is dropped.


5. Tick generator and threshold table
=====================================

Time is divided into slots of 256 cycles, one sample at full rate. Every slot
a 16-bit phase accumulator P takes the increment

    inc = min(floor(radius x TICK_SCALE / 256), 65536)

and a tick is generated in the slot when P + inc >= 65536; P then becomes
(P + inc) mod 65536. There is at most one tick a slot, and with inc = 65536 a
tick comes in every slot. The radius word and TICK_SCALE are sampled in the
first cycle of a slot and decide the tick of the following slot. P and the
slot counter start at 0 when the core reset is released, and the first slot
starts within 4 cycles of the rising edge of ``rst_core_n``. A slot's tick
leaves the generator in the slot's first cycle.

Each tick increments a 20-bit line number, which starts at 0 after reset, so
the first tick is line 1. The tick's tag is the line number's low two bits,
and its zone is radius[15:8] as sampled at the start of the previous slot.
Counting the cycle in which a slot's tick leaves the generator as cycle 0,
the threshold table is read at that zone in cycle 2 of every slot, and the
code read in slot N - 1 goes with the tick that leaves at the start of
slot N, so each channel's 8-bit code comes with the tick. A tick reaches all
four channels in the same cycle, 2 cycles after the generator (the
specification allows 3). A threshold-table write that takes effect in
cycle 1 of slot N - 1 or earlier applies from the tick of slot N. A write
that takes effect in cycle 2 meets the read and waits one cycle, so like a
write in cycle 3 or later it applies from the tick of slot N + 1. Since a
write takes effect within 64 cycles of its beat's transfer (section 3.1), a
beat transferred 64 cycles or more before cycle 2 of slot N - 1 applies from
the tick of slot N.


6. Merge and event records
==========================

6.1 Merge
---------

The merge holds the lines in a result store of three line buffers, which
are used in turn, one for each tick. A line opens in the next buffer at its
tick, with the channels whose enable bit is set when the tick leaves the
generator, which are the enable bits that reach the partitions with the
tick. A buffer holds one entry for every channel and column group, and a
result beat is written into its entry 2 cycles after it leaves
``line_*``, so the beats of all four channels are taken in every cycle and
none waits. A beat is filed in the open line whose tag it carries, and only
for a channel that the line expects. Beats for a line that is not open, and
a channel's beats for a line that does not expect it, are dropped.

Every entry has a written flag, which is cleared by the core reset and when
its buffer opens. Only written entries carry hits into the records, so a
channel that is missing or was disabled leaves nothing of an older line.

A line closes in the earlier of the two cycles given below. A line that
opens with no channel enabled closes at once and gives no records.

==============================================  ==============================================
Event                                           Line L closes
==============================================  ==============================================
the last expected channel's result beat of      6 cycles later, which is 16 cycles after the
group 7 leaves ``line_*``                       capture of the count beat that releases its word
tick L+2 leaves the generator                   81 cycles later, 79 cycles after it reaches the
                                                partitions
==============================================  ==============================================

A channel sends no result beat of line L later than 4 cycles after tick L+2
leaves the generator (section 4.6), so the close at that tick still files
every beat that was sent. A channel that has not delivered all eight beats
by then is missing. The line keeps what arrived, and a status record with
cause 2 follows its records.

Closed lines are written in line-number order, so a line that closes while
an older line is still open waits for it. A line's event records are
written to the event FIFO one a cycle, followed by its cause-2 record when
a channel is missing. The first record is written 4 cycles after the close,
or 5 cycles after it behind a requested status record. The last is written
within 37 cycles of the close, or of the older line's last record when the
line waits, which covers 32 event records, the cause-2 record, one requested
record that goes ahead and the builder's pipeline. Tick L+3, which opens
line L's buffer again, leaves 256 cycles after tick L+2, so a buffer is
always written out before it is reused.

A status request reaches the merge in the cycle after the parser takes its
header from the inbound FIFO. When a write to CHAN_ENABLE or to a channel
register was taken in the 5 cycles before the header, the request reaches
the merge 6 cycles after that write instead. The merge builds the
requested record (cause 1) in the first cycle in which it is not writing a
line, and in that cycle the request goes ahead of a closed line that has
not started. A request that arrives while a line is being written waits
until that line's last record, its cause-2 record included. The table below
gives the order for a request that reaches the merge in cycle R against the
close of line L in cycle C, when no older line is still being written.

=============  ===============================================================
Request        Records on ``link_tx``
=============  ===============================================================
R <= C - 1     the requested record, then line L's records
R = C          the requested record, then line L's records
R = C + 1      line L's records, then the requested record
R >= C + 2     line L's records, then the requested record, which goes ahead
               of line L+1's records
=============  ===============================================================

The inbound link is asynchronous to ``clk_core``, so a request that crosses
``link_rx`` within a few cycles of a close can reach the merge on either
side of it.

When a line closes, one event record is built for every column with a hit in
at least one channel, in ascending column order. The channel mask holds the
channels with a hit at that column, and the peak is the largest sum among
them; between equal sums the lowest channel wins. The last record of the line
has its last bit set. A line with no hits produces no event records. Such a
line still holds the record builder for two cycles after
its close, and a status request that reaches the merge in those cycles is
served after them, with the line number of the newest tick as usual.

6.2 Records
-----------

Records leave on ``link_tx_tdata`` with ``link_tx_tlast`` equal to the
record's last bit. An event record has these fields.

======  =================  ====================================================
Bits    Field              Contents
======  =================  ====================================================
63:61   type               3'b001
60      last               1 on the last record of the line
59:40   line               line number of the tick
39:32   zone               radius[15:8] of the tick
31:27   column             0 to 31
26:23   mask               channels with a hit at this column
22:21   peak channel       channel of the peak sum
20:18   reserved           0
17:0    peak sum           S of the peak channel
======  =================  ====================================================

A status record is one packet on its own.

======  =================  ====================================================
Bits    Field              Contents
======  =================  ====================================================
63:61   type               3'b010
60      last               1
59:40   line               number of the newest tick
39:36   cause              1 requested, 2 line closed with a channel missing,
                           3 open line closed after a core reset
35:32   missing            cause 2: the channels missing from the closed line
31:28   enabled            applied enable of channels 3 to 0
27:24   overrun            sticky overrun bits of channels 3 to 0
23:20   framing            sticky framing-error bits of channels 3 to 0
19:16   configuration      sticky configuration-error bits of channels 3 to 0
15:8    dropped            records dropped at a full or flushing event FIFO,
                           saturating at 255
7       packet error       sticky
6:0     reserved           0
======  =================  ====================================================

The dropped count and the packet-error bit are cleared when a requested
status record (cause 1) is written to the event FIFO. A record of cause 1
or 2 is built in the merge 3 cycles before it is written to the event FIFO.
It shows the partitions' ``sts_*`` outputs of the cycle after its build and
the line number of the newest tick that has left the generator by the second
cycle after it. A cause-3 record is built on the link side and carries only
type, last, cause and zeros.

A requested status record is written after the records of the line being
written, if any, and before those of the next. A cause-2 record follows the
records of its line. A status request holds the packets behind it until its
record is written to the event FIFO or dropped there (section 6.3), so no
packet behind the request changes the record, and the record shows every
earlier register write and sticky-bit clear. Its enabled field is the
applied enable, which follows an enable write at a sample boundary
(section 4.5). A
request taken before a link reset is answered after it, unless its record is
offered while the event FIFO flushes; the record is then dropped and counted
like any other.

6.3 Event FIFO
--------------

The event FIFO holds 256 records. Beyond them, the link side holds up to
three records that it has read: the offered one and two behind it. A record
whose last bit is clear is stored only while at least two entries are free,
and any record only while at least one is free; otherwise it is dropped and
counted. So once a record of a line is stored, the line's last record is
stored too, and every packet ends with ``tlast``.


7. Resets
=========

Both resets are asserted asynchronously and released through two-flop
synchronizers in their own domains; ``test_mode`` bypasses the
synchronizers. Both clocks must run while either reset is asserted.

======================  ================================================
Requirement             Value
======================  ================================================
minimum reset low time  16 ``clk_link`` cycles (160 ns at 100 MHz),
                        either reset
``link_rx_tready`` up   within 24 ``clk_link`` cycles after the later
                        reset release, when the core side can take beats
first count beat taken  the core reset's synchronizer releases at the
                        second ``clk_core`` edge after ``rst_core_n``
                        rises, or the third when its first flop resolves
                        late. A count beat on ``cnt<k>_tvalid`` before
                        that edge is discarded, and every later beat is
                        taken.
======================  ================================================

A reset of one domain alone has these outcomes.

=============  ============================================================================
Reset          Outcome
=============  ============================================================================
rst_core_n     All core state returns to reset values: channels disabled, sticky bits,
               counters, the tick generator, the line number and all open lines are
               cleared. Configuration words and records in both FIFOs are lost. The
               threshold table and gain maps keep their contents, and the accumulators
               are refilled at the next enable. The link side keeps its state: a record
               already offered on ``link_tx`` stays offered until taken, and if the last
               record sent did not end its line, a status record with cause 3 and
               ``tlast`` follows. The parser restarts at a header, and the inbound side
               discards beats up to and including the next ``tlast`` if it was inside a
               packet.
rst_link_n     All link state returns to reset values; ``link_tx_tvalid`` falls. Records
               and configuration words in both FIFOs are lost. A write that the parser
               holds (section 3.4) is lost with them. Core registers are kept; the
               parser restarts at a header, and the next inbound beat is taken as a
               header.
=============  ============================================================================

While a FIFO side is in reset, or a flush has reached it and is not yet
complete, ``link_rx_tready`` is low, no new record is offered on
``link_tx``, and nothing is read from the FIFO. An empty FIFO delivers
nothing across a reset.

A ``rst_core_n`` assertion reaches the link ports' registers through a
``clk_link`` reset synchronizer, ahead of the flush. From the first
``clk_link`` edge after the assertion until the flush completes,
``link_rx_tready`` is low and no new record is offered on ``link_tx``. An
assertion less than 3 ns before that edge can leave this to the next edge.
So at most 2 beats are taken after the assertion, and only 1 when it comes
3 ns or more before the first edge. The link side, which is not in reset,
takes them, and they are discarded with the flush like every beat taken
before it completes. The inbound side's packet state, which decides the
discard after the flush, counts them. A new record is offered after the
assertion only at the first edge, and only when the assertion comes less
than 3 ns before it. An offered record stays offered until it is taken.
Until the flush reaches the link side, records can still be read from the
event FIFO, and those not offered are lost with its contents.


8. Channel partition ports
==========================

The partition ``pca_channel`` has the ports below. Every input and output
except clock, reset and scan is registered at the partition boundary. The
count stream is wired straight from the die's south pins.

=================  =====  =====  ===============================================
Port               Dir    Width  Function
=================  =====  =====  ===============================================
``clk_core``       in     1      core clock
``rst_core_n``     in     1      synchronized core reset, active low
``cnt_tvalid``     in     1      count beat valid
``cnt_tdata``      in     32     count beat
``cnt_tlast``      in     1      last beat of a sample
``tick_valid``     in     1      tick, one cycle
``tick_tag``       in     2      tick tag
``tick_code``      in     8      threshold code for this channel
``cfg_valid``      in     1      configuration write, one cycle
``cfg_addr``       in     9      channel-local address (section 3.3)
``cfg_wdata``      in     32     write data
``cfg_enable``     in     1      the channel's enable bit
``line_valid``     out    1      line result beat
``line_tag``       out    2      tag of the tick that released the line
``line_beat``      out    3      column group g: columns 4g to 4g + 3
``line_hit``       out    4      hit of column 4g + i in bit i
``line_sum``       out    72     S of column 4g + i in bits 18i + 17 to 18i
``sts_enabled``    out    1      applied enable
``sts_overrun``    out    1      sticky overrun
``sts_frame_err``  out    1      sticky framing error
``sts_cfg_err``    out    1      sticky configuration error
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs
=================  =====  =====  ===============================================

A line's result beats leave in ascending order of ``line_beat``. They can be
separated by idle cycles and, after a framing error, by a sample boundary.
The result of column group 7 leaves ``line_*`` 10 cycles after the edge that
captures the count beat releasing its word. The result of a group g below 7
leaves 9 cycles after the capture of group g + 1's beat, because the
three-column sum needs the next group's first residual.

A GAIN or DEADTIME write that reaches a partition while its enable bit or
its applied enable is set is dropped there too and sets its
configuration-error bit, so the single-port gain map never meets a write
and a read in one cycle.


9. Where requests meet
======================

The outcome wherever two requests can meet on one address or resource is
given below.

=========================================  ======================================================
Requests                                   Outcome
=========================================  ======================================================
gain-map read and write                    cannot meet: writes reach the map only while the
                                           channel is disabled (section 3.4)
threshold-table slot read and write        the read goes first; the write waits one cycle
accumulator port A write and port B read   the read of the same address in the write's cycle
of one address                             or the cycle before takes the written data; port B
                                           is not enabled in the write's cycle
enable change and tick in one cycle        the tick is answered if the enable bit that
                                           arrives with it is 1
tick while a tick is pending               the second tick is dropped as an overrun
event FIFO full                            the record is dropped and counted (section 6.3)
event FIFO empty                           ``link_tx_tvalid`` stays low
inbound FIFO full                          ``link_rx_tready`` is low
status request and a line's records        section 6.1
packet-error set and clear                 cannot meet: the parser takes no beat while a
                                           request waits for its record (section 6.2)
dropped count increment and clear          cannot meet: one record a cycle is written or
                                           dropped
two channels' result beats in one cycle    both are merged in order-free fashion; the record
                                           does not depend on arrival order
a reset of one domain during a transfer    section 7
=========================================  ======================================================
