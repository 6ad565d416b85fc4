=====================================
Cunene-PCA implementation plan
=====================================

Cunene-PCA is the TDI photon-count accumulator of a line-scan wafer-inspection
detector processor, built in IHP SG13G2. In the inspection tool a laser line
is imaged onto four photon-counter arrays, one for each collection channel,
each of 32 radial columns by 32 TDI stages. Four identical channel partitions
correct, scale and accumulate the counts of one array each and detect
particles in every line that leaves the array. The top level generates the
line tick from the stage controller's radius word, merges the four channels'
detections into 64-bit event records, and parses the configuration packets
that arrive in band on the inbound link. Ports, registers and record formats
are given in the Cunene-PCA interface specification.


1. Levels and size
==================

The design has two levels. The partition is hardened once and placed four
times.

=========  ===============  =====================  ======  =================  ===============
Level      Module           Instances              SRAMs   Planned cells      Trial synthesis
=========  ===============  =====================  ======  =================  ===============
top        ``cunene_pca``   1                      3       12,000 of its own  30,250
partition  ``pca_channel``  ``u_chan0`` to         3 each  17,000             16,231
                            ``u_chan3``
=========  ===============  =====================  ======  =================  ===============

The trial figures count cells without buffers and tie cells. The partition
is within 5% of its estimate. The top of release 1.1 was 2.5 times its
estimate, because the merge kept four line buffers of 32 columns and four
channels in flops and each channel's result queue held sixteen beats in a
shift register. Release 1.2 files each channel's beats straight into a
result store of three line buffers (section 4.1), and the top maps to 19,913
cells of its own with the area-recovering mapper that the top uses. The RTL
of release 1.1 mapped to 38,272 top cells with the delay-oriented mapper
that the partition uses and to 29,493 with the area-recovering one, whose
placed timing was no worse (run table).

The sizing parameter ``LANES`` (package ``pca_pkg``) is the number of pixels a
channel takes each cycle. The specification accepts 2 to 4; the design is
built at 4, because a 1,024-pixel sample then takes 1024 / 4 = 256 cycles and
the sample rate is 133.0 MHz / 256 = 519.5 k samples/s, the specified rate.
Two lanes would halve it. The memory organization (two 16-bit accumulators in
each 32-bit word, two accumulator macros) assumes four lanes, so the RTL
elaborates only at ``LANES`` = 4.


2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

Both clocks keep their port names in every mode, and are asynchronous to each
other. The table below gives their periods and uncertainties.

=============  ===========  ===========  ==================  =========================================
Clock          func         shift        Uncertainty         Logic
                                         (setup / hold)
=============  ===========  ===========  ==================  =========================================
``clk_core``   7.518 ns     40 ns        0.23 / 0.05 ns      partitions, tick generator, parser, merge,
                                                             write side of the event FIFO, read side of
                                                             the inbound FIFO
``clk_link``   10.0 ns      40 ns        0.30 / 0.05 ns      inbound and event links, the other FIFO sides
=============  ===========  ===========  ==================  =========================================

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1). Setup and hold are signed off at
slow_1p08V_125C and fast_1p32V_m40C in both modes with 5% OCV. The SRAMs' fast
view is fast_1p32V_m55C. SRAM input hold grows faster towards the slow corner
than cell delay does (``A_DIN`` needs 1.05 ns at slow), so flop-to-SRAM input
paths carry about 0.8 ns of hold delay at the macro pins.

2.2 Resets
----------

Each domain has an active-low reset pin, asserted asynchronously and released
through a two-flop synchronizer in its own domain, which ``test_mode``
bypasses. The side of each crossing FIFO in one domain is reset only by that
domain. The other domain's reset reaches it as a flush request through a
synchronizer, and both sides return to empty through a request and
acknowledge handshake before either accepts a transfer again. The pointer
synchronizers have one stage more than the flush request's, and the arriving
request blocks reads at once, so a pointer that jumps to zero in a reset can
never be seen before the flush.

The flush reaches the link side two or three edges after a core reset, and
``link_rx_tready`` is a port register, so the link ports need a faster path.
A third reset synchronizer, clocked by ``clk_link``, takes ``rst_core_n``,
and its output gates the D inputs of ``link_rx_tready`` and
``link_tx_tvalid`` alone. The record data, the FIFO read and the tracking of
the open line do not depend on it, so a register that settles either way
leaves a whole record offered or none. Its assertion is asynchronous, so both registers drop at the
first ``clk_link`` edge after the pin falls. They still change only at clock
edges, so the host and the block never disagree about a transfer, which an
asynchronous clear of the port registers could not promise. An assertion
inside that edge's setup window can leave either register metastable for a
moment. It settles long before the host samples it at the next edge, since
the 4.5 ns output budget leaves about 5 ns, and both registers are low from
that edge. A port opens when both this synchronizer and the flush have
released, and the flush, which needs the core side out of reset and a full
handshake, releases last. The reset pins' 3 ns maximum delay holds the path
from ``rst_core_n`` to the two registers, which bounds the window in which an
assertion is left to the next edge.

The minimum reset length is derived below from the longest chain that a reset
must clear while it is held.

==========================================  ===================
Step                                        ``clk_link`` cycles
==========================================  ===================
flush request through the other domain's    3
synchronizer (2 stages, 1 of alignment)
other side clears and acknowledges          2
acknowledge back through 2 stages + 1       3
own reset synchronizer after release        2
margin for a ``clk_core`` edge on either    2
side of each crossing
total                                       12
==========================================  ===================

Both resets are specified at 16 ``clk_link`` cycles (160 ns, 21.3
``clk_core`` cycles) minimum, with both clocks running. The outcome of each
reset alone is given in the interface specification, section 7.

Each synchronized reset reaches its flops' reset pins through a buffer
tree of its own, built at placement. Leaves drive at most 8 pins, the
Liberty fanout limit. The leaves of one band are gathered by branches into
one buffer for the band, and a root beside the synchronizer (in a partition,
beside ``rst_core_n``) feeds the band buffers, which sit in the east channel
where a net spans several bands. The partition's 1,267 reset pins are
reached in at most 1.5 ns from ``rst_core_n`` at slow, so recovery keeps at
least 1.0 ns inside the pin's 3.5 ns budget.


3. Channel partition
====================

3.1 Data flow and memories
--------------------------

Beat n (0 to 255) of a sample carries TDI stage n / 8 and columns 4 (n mod 8)
to 4 (n mod 8) + 3. The accumulators are two 256x32 two-port macros
(RM_IHPSG13_2P_256x32_c2_bm_bist): ``acc_lo`` holds lanes 0 and 1 and
``acc_hi`` lanes 2 and 3, two 16-bit accumulators a word. Beat n uses address
8 row + (n mod 8), where row = (stage - base) mod 32. A line tick is applied at
the next sample boundary and increments ``base``, so every accumulator moves
one stage without moving data. The row that leaves is read during the first
eight beats of the next sample as the new stage 0: its old value is the
integral of the line, and the write stores the new count alone (the stage
clear). The gain map, a 256x32 single-port macro
(RM_IHPSG13_1P_256x32_c2_bm_bist), holds four 1.7-format gains for each
physical pixel group and is addressed by the beat number, never by the
rotated address, because a gain belongs to a pixel.

3.2 Accumulate pipeline
-----------------------

Edges are counted from the one that captures a beat in the partition's input
register. The slow-corner SRAM clock-to-output is 5.25 to 5.45 ns, so every
read is captured in flops at the macro pins with no logic between.

====  ============================================================
Edge  Work
====  ============================================================
0     capture beat; beat counter, row and address
1     dead-time segment select from 16 (base, slope) entries;
      gain read issued
2     base + slope x offset (12 bits); gain data captured
3     gain multiply and rounding (13 bits); accumulator read
      issued on port B
4     accumulator data captured; product held
5     16-bit saturating add with stage-clear mux; write on port A
====  ============================================================

The write lands at edge 5, inside the specified 7 cycles. In well-framed
samples an address is read again no sooner than 8 beats after its write. A
framing error can bring a read two beats behind the write of the same address,
so a port B read whose address equals a port A write in its issue cycle or the
next takes the write data, and port B is not enabled in a cycle where port A
writes the same address.

3.3 Line release, fill and detector
-----------------------------------

Each of the eight words of a leaving row carries a release flag until it has
been read out and cleared, even when a framing error cuts the sample short,
and no further tick is applied until all eight are done. The fill after reset
or an enable writes the count alone into every word before any line is used,
and the first 33 lines after an enable carry no hits (interface
specification, section 4.3). The detector keeps a 24-bit haze register per
column and produces the three-column sum and the hit decision four columns a
beat.


4. Top level
============

The top's units are listed below.

=====================  ==============  ===================================================================
Unit                   Clock           Function
=====================  ==============  ===================================================================
``pca_link_rx``        link to core    AXI4-Stream slave; 16-entry flop FIFO with Gray pointers
``pca_cfg_parser``     core            packet parser, global registers, channel writes, threshold writes
``pca_tick_gen``       core            slot counter, phase accumulator, line number, threshold table
tick distribution      core            equal-depth pipeline to the four partitions
``pca_merge``          core            result store of three line buffers used in turn; record builder
``pca_event_fifo``     core to link    two 256x32 two-port macros as one 256x64 FIFO
``pca_link_tx``        link            64-bit AXI4-Stream master
=====================  ==============  ===================================================================

4.1 Merge
---------

Each channel's result beat is written from the top's port register straight
into an entry of its own, one for each line buffer, channel and column
group, so the merge takes a beat from every channel in every cycle and no
beat waits. A beat is filed in the open buffer whose line has the beat's
tag, and only for a channel that was enabled when the line's tick left.
Every entry has a written flag, reset with the core and cleared when its
buffer opens, and only written entries carry hits into the records, so a
channel that is missing or was disabled leaves nothing of an older line.
Buffers are used in turn, one for each tick. Tick L+2 closes line L at most
80 cycles after it leaves the generator, the line's records follow within
37 cycles (32 event records, the missing-channel record, one status record
that can go ahead and the pipeline), and tick L+3 leaves 256 cycles after
tick L+2, so three buffers
hold every line that can be open or waiting to be written (assertion
``buffer_written_out``).

Queues in front of a merge of one row a cycle cannot be sized from the
interface specification's own figures. A release stalled by idle count
cycles leaves the next tick pending, and framing errors on beat 7 of the
following samples let that tick's release and the next one follow at once,
so a channel delivers 23 result beats in 24 cycles (run record "Merge area
and the result store").

The record builder writes a closed line column by column in three cycles: it
picks the next hit column, reads the column's entries of the four channels
through a registered one-hot select of buffer and group, and ranks the
channels and forms the record. A channel's completion is seen three cycles
after its last beat, so a line closes in the cycle that the record windows
of the interface specification assume. The store holds 3 x 4 x 8 entries of
76 bits, 7,296 scan flops with no data select.


5. Latency and rate
===================

The figures that verification needs are listed below.

=============================================  =============================  ================
Figure                                         Value                          Limit
=============================================  =============================  ================
count capture to accumulator write             5 cycles                       7 cycles
saturating add with stage-clear mux            1 cycle                        1 cycle
generator to all four partitions               2 cycles, one cycle for all    3 cycles
cycles per sample and channel                  1024 / LANES = 256             256
sample rate at 133.0 MHz                       519.5 k samples/s              519.5 k
event link capacity                            100 M records/s                16.6 M/s needed
=============================================  =============================  ================

At the peak workload every channel has 32 hit columns a line and a line every
256 cycles, which is 32 records per 1.925 us or 16.6 M records/s against the
link's 100 M records/s.


6. Partition boundary budgets
=============================

Every partition port except clock, reset and scan is registered on both sides
of the boundary. The top's distribution and result registers sit directly
above each partition, so the budgets below leave most of the period to the
partition.

===============  ===============  =============================================================
Ports            Budget           Derivation
===============  ===============  =============================================================
``cnt_*``        in 3.3 ns        3.0 ns at the die pin plus 0.3 ns for the top's wire from the
                                  south pins to the partition edge
``tick_*``,      in 3.5 ns        top register clock-to-output and wire from the strip to the
``cfg_*``                         partition's north edge
``line_*``,      out 3.5 ns       the same path in the other direction
``sts_*``
===============  ===============  =============================================================


7. Floorplan
============

7.1 Outline
-----------

The partition's outline is derived from the measured areas of the RTL frozen
at commit 9b15f62, and the north strip from those of release 1.2. The utilization of a level is its own placed cells and SRAMs over
the area that holds them, measured after placement with scan flops, tie
cells and repair buffers in. A partition is held to 52% of its core and the
top to 54% of the north strip less the keep-out. The derivation is listed
below.

=====================  ========================================================  ==============
Quantity               Derivation                                                Value
=====================  ========================================================  ==============
partition cells        placed, with scan flops, ties and repair buffers          303,751 um2
partition SRAMs        2 x 96,266 + 49,489 um2                                   242,022 um2
partition core         (303,751 + 242,022) / 0.52                                1,049,563 um2
partition width        2P macro 702.83 um + 176 um east column, so that the      880.32 um
                       die comes out about twice as wide as tall
partition core height  core / 878.40 um of core width, in 317 rows of 3.78 um    1,198.26 um
partition height       core height plus one row of margin north and south        1,205.82 um
die width              4 partitions + 3 channels and 2 edge bands of 29.76 um    3,670.08 um
top cells              synthesized with scan flops, one shared tie cell for      782,303 um2
                       6.8 tied pins, plus 6% for placement repair
top SRAMs              49,489 + 2 x 96,266 um2                                   242,022 um2
north strip height     ((782,303 + 242,022) / 0.54 + 22,500 keep-out) / die      525.42 um
                       width, in 139 whole rows
south and north bands  nine rows, for a pair of 10 um TopMetal2 straps 5 um      34.02 um
                       apart
die height             34.02 + 1,205.82 + 525.42 + 34.02                          1,799.28 um
aspect                 die width / die height                                    2.04
=====================  ========================================================  ==============

The die is 6,603,532 um2. The sign-off configuration holds the partition to
at most 1,061,600 um2 and the die to at most 6,992,000 um2, the outline of
release 1.1, whose strip was 631.26 um high. The repair
allowance of the top is the 6.0% that placement added in run T15, where the
9% of the first placed run had left the strip 15 um higher than needed. The
partition's nine rows come from the input band and the accumulate band,
which were 34% and 31% full in run P16 against 44% in the detector band.
Placed utilization must lie within one point of the target (target check).
The edge bands and channels are 29.76 um, one TopMetal1 strap pitch of the
top grid, so that every band and channel carries a strap pair. The top
holds about 20,000 cells of its own against the estimate of 12,000, mostly
the merge's result store, so its strip is 525 um high where the estimate
gave 250 um (631 um in release 1.1, with the result queues). Every flop of the kit
has a reset pin, so a flop without a reset gets a tie cell; placement shares
one tie cell among at most 8 tied pins within 60 um.

7.2 Partition
-------------

Each partition is placed R0 against the die's south band. Its macros are flush
west and keep a horizontal orientation (R0 or MX), so their vertical Metal4
supply pins can be crossed by Metal5 straps. From north to south a partition
holds the interface registers and detector, ``acc_lo`` with its pins facing
south, the accumulate band with the capture flops of both accumulators,
``acc_hi`` with its pins facing north, and the input, dead-time and gain band
with the gain macro facing north. Signals pass between bands in the east
channel, because Metal1 to Metal4 are blocked over the macros.

Each band must hold its own units' cells, or the nets back to cells that
spill into another band cross over the macros and global route overflows.
The bands are sized for that, as listed below.

==================  ===========  ==================================================
Band                Height       Units
==================  ===========  ==================================================
detector (north)    426 um       ``u_detect``, ``u_config``, boundary registers
accumulate          131 um       ``u_accum``, capture flops of both accumulators
input (south)       248 um       ``u_input``, ``u_correct``, gain capture flops
==================  ===========  ==================================================

The input band's units need about 163,000 um2 of cells with their placement
padding, so the band is 248 um high; at 183 um it overflowed global route by
1,106 (run P5).

7.3 Top
-------

In the north strip the three top macros sit on the north edge with their pins
facing south, and the logic band runs below them along the partitions' north
edges. From west to east the strip holds the threshold table, the monitor
keep-out (150 x 150 um centred at x = W/3 and at the strip's mid-height, a hard
blockage for cells and for Metal1 to TopMetal1), the pin field around x = W/2,
and the two event-FIFO macros next to the ``link_tx_`` pins. The top's
utilization is its own cells and SRAMs over the strip less the keep-out.


8. Power
========

The partition grid is Metal1 followpins, vertical TopMetal1 straps that are
also its supply pins, and horizontal Metal5 straps across each SRAM to its
Metal4 supply pins. The top grid carries vertical current on its own TopMetal1
in the edge bands, in the channels and in the strip, and horizontal TopMetal2
straps at a fixed pitch over the whole die, joined to the partitions'
TopMetal1 pins by TopVia2. VDD and VSS each enter at six TopMetal2 taps, three
on the north edge and three on the south, near x = W/6, W/2 and 5W/6.

The drop limit is 2% per rail at 1.25 times peak power, which is 1.6% at the
peak workload's own power. It is shared as 0.6% inside a partition and 1.0% in
the top, because the two drops add at a partition's cells. Every supply wire
and via stays below 60% of the technology LEF's DC limit at 1.25 times peak
power. The derated limits are listed below.

=================  ================  ============================
Layer              LEF DC limit      60% limit
=================  ================  ============================
Metal1             1 mA/um           0.6 mA/um
Metal2 to Metal5   2 mA/um           1.2 mA/um
Via1 to Via4       0.4 mA a cut      0.24 mA a cut
TopVia1            1.4 mA a cut      0.84 mA a cut
TopMetal1          15 mA/um          9 mA/um
TopVia2            10 mA a cut       6 mA a cut
TopMetal2          16 mA/um          9.6 mA/um
=================  ================  ============================

The peak workload is the testbench run ``test=workload``: all channels at full
count rate, a tick every sample at the outer radius, every column over
threshold in every channel, and ``link_tx_tready`` held high.


9. Clock trees
==============

Both levels build their trees from a trunk of their own, and the tree builder
only grows the trees below it. Leaves drive at most 8 sinks, the Liberty
fanout limit. SRAM clock pins are taken off the clock before the trees are
built and hung on a leaf that drives registers, because the tree builder
otherwise gives macros a tree of their own that runs well ahead of the
registers. A leaf within 60 um that has room under the fanout limit takes the
pin. Otherwise the macro gets a leaf of its own beside its pins, a copy of
the nearest leaf buffer on the same parent net, so that it keeps the leaves'
depth. The nearest leaf with room had left macros on clock wires of up to
390 um in the partition and 930 um at the top. The limits are 5.1 ns of insertion delay and 0.8 ns of skew in each
domain across the hierarchy, at the slow corner.

In a partition, Metal1 to Metal4 are blocked over the two accumulator macros,
so a tree built over the whole core crosses them many times, and every
crossing needs a pair of repeaters in the east channel. The first trial tree
had four such crossings on its worst path and 1.4 ns of skew. The partition's
spine therefore has one trunk buffer under the north clock pin and one root
buffer for each band (input, accumulate, detector), placed in the east
channel at the band's mid-height. The trunk net, from the pin to the band
roots, is the first trunk level and carries the double-width,
double-spacing rule. The tree builder grows one tree inside each band and one
below each clock gate. Each gate is then moved up its band's tree to the net
whose arrival, with the gated branch's own delay, meets the band's registers,
and buffers ahead of the roots of early bands and gated branches balance the
rest at the slow corner to within 0.08 ns (one buffer is about 0.07 ns).

At the top, ``clk_core`` runs from the north pin near x = W/2 on an H-tree: a
buffer under the pin, a centre node on a trunk line 30 um above the
partitions and below the keep-out, a node over each half of the row, and one
buffer over each partition's clock pin, so that all four partition pins see
the same buffers and wire length. The whole H-tree carries the trunk rule. The
strip's own registers hang on a root beside the centre node, and their tree is
delayed by buffers ahead of that root until its mean arrival equals the
partitions' pin arrival plus their own mean insertion, which is read from the
clock tree path arcs of the partition's slow Liberty view. The ``clk_link``
tree is local to the pin field and the FIFO read side, and its first level
carries the trunk rule.

The tree builder's one tree over the 3.67 mm strip leaves a few leaves up to
1 mm from their driver and some gated branches late. In run T6 the top's
own registers reached 3.161 ns at slow while the partitions' registers
arrive from 2.22 to 2.87 ns, so the skew across the hierarchy was 0.937 ns.
The top's ECO therefore starts with clock moves on the routed database,
judged on its extracted wires, in three rounds.

The first round derives each clock's window from the routed tree. It ends
at the latest late arrival at slow of the clock's own sinks and of the
partitions' registers, counted as a partition clock pin's arrival plus the
clock tree path arcs of its slow view times the late derate of 1.05. It
starts where the early arrival, which is the late one times the 0.95 to 1.05
ratio of the derates, lies the skew target below that end. The target is
0.72 ns for both clocks, 0.03 ns inside the 0.75 ns that the design keeps
against the specification's 0.8 ns. The second round keeps that window.
Each round makes the edits below, in this order.

- A clock pin over 0.17 ns of slew at slow, which is about the sign-off limit
  of 0.15 ns at typical, moves to a net whose driver is nearer than its own
  and that ends inside the window. Pins that find none are driven by a
  repeater beside their clock gate, by a twin of their clock buffer halfway
  to them on the same input, or else by a repeater halfway along the wire,
  which is counted as one delay buffer and must end inside the window.
- A leaf buffer, clock gate or register whose branch leaves the window
  moves to the net of another clock buffer of its own gated group within
  250 um, chosen to end as close below the window's end as the nets allow
  with none of its sinks before the window's start. Where the only nets in
  reach are too early, a chain of delay buffers at the pin makes up the
  difference. Every estimate counts the delay that the round's earlier
  edits put above the pin.
- A clock buffer over the fanout limit of 8 gets a twin on its input, which
  takes the far half of its loads.
- A partition whose registers start before the window gets delay buffers in
  front of its clock pin, on the trunk rule, to half a buffer inside the
  window, as long as its latest register stays inside too.

The third round moves no branch. Its window ends at the latest sink that it
finds, at least the first round's end and at most 0.15 ns past it, and
starts 0.70 ns (``clk_core``) below that end. Leaves and registers that start
before it get delay buffers, whose delay is known, and only a register over
the slew limit may still move. A window of fixed times (2.35 to 2.92 ns)
held the skew at 0.725 ns in run T13, but gave 0.790 ns in run T15 once the
tree had moved. ``clk_link`` is the top's alone and reaches both ends of the
strip, the inbound FIFO in the west and the event FIFO's read side in the
east. The result store's 96 gated groups spread their flops over up to
1 mm, and their repeaters' estimates decided release 1.2's skew (run record
"Clock ECO for the result store").

10. Test
========

Every flop is a scan flop, and clock gates are sg13g2_slgcp_1 behind a wrapper
with their test enable on ``scan_en``. Chains stay within one clock domain and
one partition, with 800 flops at most. The top of release 1.2 has 8,965
``clk_core`` flops and 848 ``clk_link`` flops of its own, in thirteen core
chains of at most 690 flops and two link chains of 424; each partition's
2,698 flops fill four chains of about 675. Ten core chains served the trial
top of 7,553 core flops, and release 1.1's 10,178 core flops, with the
result queues of 16 beats, needed thirteen of at most 783. The
chains are listed below.

================  ========  ==================  =====================
Chains            Clock     Scan pins           Edge
================  ========  ==================  =====================
0 to 15           core      4 per partition     south, beside the
                                                partition's count stream
16 to 28          core      top                 north
29 and 30         link      top                 north
================  ========  ==================  =====================

SRAM BIST inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1.

11. Edge-exclusion ECO
======================

An edge exclusion, in which a threshold code of 255 masks its zone in its
channel, is planned as an ECO on release 1.3's routed databases, so that
every other cell, wire and view of release 1.3 stands. It is deferred and is
part of no release, and the interface specification does not describe it.
Its patches in ``eco/``, its levels ``pca_channel_eco`` and ``cunene_pca_eco``
and their sign-off configurations run at commit ff0b04e, on release 1.3's
RTL. They are outside ``make signoff`` and CI, and the partition's ECO stage
described below is not written.

11.1 Change
-----------

The mask lands in the partition's detector alone. The code already reaches
each partition with its tick, 8 bits wide. A tick that takes a line slot
loads the slot's code, and an overrun tick, which takes no slot, loads
nothing, so a line is judged with the code of the tick that released it.
The slot keeps its code until a later tick takes it again. The hit of each lane is
cleared where all 8 bits of the slot's code are set, and the sums, the
line's beats, the haze update and the fill are left as they are. The top's
RTL, netlist and layout do not change, since the merge already closes a
line whose beats carry no hits.

The RTL, reference model and testbench changes are patches in ``eco/``.
``rtl/``, ``model/`` and ``tb/`` keep release 1.3, so ``make`` still
rebuilds release 1.3's databases, and ``make eco-sources`` writes the
patched copy that the ECO levels read.

11.2 Method
-----------

The partition's ECO is one flow stage on release 1.3's final database. It
resynthesizes the patched RTL with release 1.3's synthesis script, finds the
registers whose next state differs between the two synthesized netlists by
an equivalence run on their fan-in cones, and copies those registers'
fan-in cones from the new netlist into the database as new cells. Cone
inputs join the nets of the registers and ports of the same name. Gates
that are then left without a load are removed. Most new cells have no pin
on a placed net, so they are placed level by level from the cone's inputs,
each at the centre of its already placed pins, and then legalized into free
sites with every other cell locked. The new cells' nets are then repaired
for slew, capacitance and timing with buffers and sizes of new cells only,
only the nets whose pins changed are routed again, and antennas are
repaired on them. Fill is then restored, and the database, GDS, netlist and
views are written. No tool computes the patch.

The top keeps its netlist, placement, clock tree, wiring, pins and outline.
Only the partition's views are new, and the top's GDS is streamed again
with the new partition layout. Release 1.3 has no spare cells, so the ECO
changes the partition's base layers.

11.3 Size and targets
---------------------

The estimate below is taken from the synthesized netlists before the first
ECO run. The changed registers are the four ``line_hit`` boundary registers.
Their fan-in cone, back to registers, ports and tie cells, holds 594 cells in
the patched netlist and 578 in release 1.3's, most of them the four sum
comparators and the threshold shifter, which the cone copy takes whole.

==========================  ============  ====================================
Figure                      Estimate      Goal in the ECO's sign-off
==========================  ============  ====================================
cells added                 about 600     1,200 at most
cells removed               about 600     1,200 at most
cells resized               about 10      20 at most
nets routed again           about 700     1,400 at most
==========================  ============  ====================================

The removed cells are release 1.3's cone with its placement repair buffers,
and the nets routed again are the cone's own nets, its input nets and the
registers' D nets. The repair of the new cone adds about as many buffers
as release 1.3's placement gave the old one (about 20) and perhaps a few
antenna diodes, which the goal for added cells covers. Existing cells are
resized only where a cone input's driver takes the new load.

The timing targets are written against release 1.3's final figures (runs
P27 and T37), at the corners where sign-off measures them. The top's own
paths do not change, since its netlist and wiring are kept and every
partition port is registered, so its figures must equal T37's.

=====================================  =================  ======================
Target                                 Release 1.3        Bound
=====================================  =================  ======================
partition setup, slow                  +0.399 ns (P27)    +0.349 ns at least
partition hold, fast                   +0.036 ns (P27)    +0.024 ns at least
``rst_core_n`` to latest reset pin     1.270 ns (P27)     1.5 ns at most
partition recovery, slow               +2.118 ns (P27)    +1.0 ns at least
top setup, slow                        +1.229 ns (T37)    +1.179 ns at least
top hold, fast                         +0.075 ns (T37)    +0.025 ns at least
flat setup, slow                       +0.399 ns          +0.349 ns at least
flat hold, fast                        +0.036 ns          +0.024 ns at least
=====================================  =================  ======================

The flat figures are those of paths inside a partition, so they take the
partition's bounds.

Every other check stands as for release 1.3: electromigration, flat IR drop,
the strict antenna deck, TM2.bR, the trunk rule, clock insertion and skew
across the hierarchy, scan shift, capture and the four-state simulation.
