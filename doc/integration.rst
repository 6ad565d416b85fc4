================================
Cunene-PCA integration notes
================================

Cunene-PCA (``cunene_pca``) is delivered as one hard block in IHP SG13G2. Its
four channel partitions stand in a row along the south edge, and the top's
strip in the north holds the tick generator, the parser, the merge, both
link FIFOs, three SRAMs and the process and temperature monitor keep-out.
The count streams enter on the south edge. The radius word, both links,
clocks, resets and test controls use the north edge, and the supplies enter
through twelve TopMetal2 taps on the north and south edges.

The figures in this document are those of release 1.5: run T42 of the top,
built on run P35 of the partition and signed off by ``make signoff`` of
commit 36e1510 (run record "Release 1.5"). Runs T41 and P34, built by
``make signoff`` of commit 8012818 from an empty build folder, hold the
same databases byte for byte, and some figures were read from their files.
A figure from another run names it. Figures of
power, supply current, IR drop and electromigration rest on the typical
corner alone and on the kit's SRAM models, and are estimates.


1. Outline and pins
===================

Every signal pin is on Metal4 on the north or the south edge, and the west
and east edges carry none. Each count stream and each partition's four
scan chains sit straight under the partition pins that they feed, so each
is a single vertical Metal4 run inside the block. The north pins form one
field near the middle of the edge at a pitch of 2.40 um.

.. include:: integration_pins.rst
   :end-before: .. supply-taps


2. Monitor keep-out
===================

The keep-out is a 150 x 150 um square for the chip's process and temperature
monitor. It is centred a third of the die width from the west edge and at
the mid-height of the north strip, and the floorplan widens it to whole
sites and rows. No cell and no wire below TopMetal2 lies inside it, and
rows stop one row short of it on every side, so that no rail or rail via
touches it.

The square of run T42 is given below.

=================  ==========================  =========================
Quantity           x (um)                      y (um)
=================  ==========================  =========================
extent             1,148.16 to 1,298.40        1,425.06 to 1,580.04
size               150.24                      154.98
centre             1,223.28                    1,502.55
=================  ==========================  =========================

The block's use of each layer inside the square is listed below, as found
in the final database of run T42.

==================  ============================================================
Layer               Inside the keep-out
==================  ============================================================
Metal1 to Metal5    free, blocked for the block's placer and router
TopMetal1           free, the top's straps are cut round it
TopMetal2           six grid straps, 10 um wide, crossing from west to east,
                    VDD centred at y = 1,470.44, 1,521.17 and 1,571.90 um
                    and VSS at 1,444.71, 1,495.44 and 1,546.17 um
==================  ============================================================

Between straps TopMetal2 leaves gaps of 15.00 to 15.73 um, and 14.65 um
and 3.14 um at the south and north sides of the square. The monitor can take VDD and
VSS from the straps through TopVia2 onto its own TopMetal1. The block
provides no route out of the square for the monitor's signals, and none was
planned or checked.


3. Layers
=========

The layers that each level uses are listed below.

===============  ===================  ==========  ==============================================
Level            Signal routing       Pins        Power grid
===============  ===================  ==========  ==============================================
``pca_channel``  Metal1 to Metal4     Metal4      Metal1 rails, Metal5 straps across each SRAM,
                                                  TopMetal1 straps that are its supply pins
``cunene_pca``   Metal1 to Metal5     Metal4      Metal1 rails, Metal5 straps across each SRAM,
                                                  TopMetal1 straps in the bands, channels and
                                                  strip, TopMetal2 straps over the whole die,
                                                  TopMetal2 taps
SRAMs (kit)      Metal1 to Metal4                 supply pins on Metal4
===============  ===================  ==========  ==============================================

The chip can route nothing over the block. TopMetal2 is the kit's top
routing layer and carries the block's grid across the whole outline, and
the abstract obstructs every layer from Metal1 to TopMetal2 over the
outline. Sign-off of T42 counts no signal wire on TopMetal1 or TopMetal2.
The chip connects only to the Metal4 pins from outside the outline and to
the TopMetal2 taps.

The abstract carries no antenna figures, so the chip's router cannot judge
the gate behind an input pin. The chip must therefore place a diode beside
each of the block's input pins, on its own side, as the top does beside
each partition input. Inside the block, the flow puts a diode beside every
gate that an input pin drives. The strict antenna deck finds no gate over
200, with the worst at 199.4 on the top's GDS with its partitions (T42) and
at 197.3 on the partition's own GDS (P35).


4. Supplies
===========

The top's grid carries vertical current on TopMetal1 pairs (10 um straps
3 um apart) at a pitch of a seventh of the partition pitch, in the edge
bands, in the channels and in the strip. Every band and channel holds a
strap of each net over the partitions' full height. Horizontal TopMetal2
pairs (10 um straps 15 um apart) cross the whole die and join the
partitions' TopMetal1 supply pins through TopVia2. In T42 they stand at a
pitch of 50.73 um in 34 pairs, stretched to fill the die between the band
pairs. The south and north bands each hold a TopMetal2 pair of 10 um
straps 5 um apart, 5 um from the die edge, with VDD outermost in the south
and VSS outermost in the north.

VDD and VSS each enter at six TopMetal2 taps, three on the north edge and
three on the south, near x = W/6, W/2 and 5W/6 of the die width W. Each site
holds a VDD and a VSS tap 16 um wide and 10 um apart. A tap reaches from the
die edge across its own band strap to the first mesh strap of its own net,
and the other net's straps are broken round it, so its pin is longer than
the edge band.

.. include:: integration_pins.rst
   :start-after: .. supply-taps

The current of each tap at 1.25 times peak power is given below
(estimate). It was summed from the top's sign-off IR solution of T42, at
the typical corner and 1.20 V, as the current that leaves each tap's
source area at the die edge, and scaled by 1.2526 from the run's
152.5 mA a rail to 1.25 times the peak workload's 183.38 mW. Each net's
taps add up to 191.4 mA.

==========  =====  ============  ============
Site        Edge   VDD (mA)      VSS (mA)
==========  =====  ============  ============
W/6         south  39.29         42.56
W/2         south  51.25         49.88
5W/6        south  45.24         39.07
W/6         north  15.69         18.96
W/2         north  19.90         23.81
5W/6        north  20.03         17.12
==========  =====  ============  ============

The south taps carry about 70% of the current, because the partitions
stand along the south edge. The heaviest tap carries 51.25 mA,
against 153.6 mA for 60% of the TopMetal2 DC limit over 16 um (Cunene-PCA
implementation plan, section 8).

The drop limit is 2% of 1.20 V (24 mV) per rail at 1.25 times peak power,
counted from the taps. The plan shares it as 0.6% inside a partition and
1.0% in the top. The measured drops are listed below (estimates).

==============================  ==============  =====================  =========
Drop                            Limit           Measured               Run
==============================  ==============  =====================  =========
partition, its own share        0.6%            0.038%                 P35
top, its own share              1.0%            0.43% (5.12 mV VDD,    T42
                                                4.36 mV VSS)
flat die, 1.25 x peak power     24 mV           20.41 mV VDD,          T42, P35
                                                18.04 mV VSS
==============================  ==============  =====================  =========

The flat run gives each cell 1.25 times its power in its level's sign-off
run and solves the assembled die from its twelve taps, with ideal sources
of 1 um at the die edge. Its worst drops lie in the partitions, 210 to
300 um below their north edge, and exceed the sum of the two levels' own
figures, because neither level's run sees the other's grid (run record
"Flat IR at the sign-off power"). The block therefore takes 20.41 mV
(1.70%) of the 24 mV budget. If the chip holds the same 2% from its own
supply to every cell, its grid may drop at most 3.59 mV up to the taps at
that power. The drop map of the hand-off set is shown below.

.. image:: images/cunene_pca_ir_drop.png
   :width: 500


5. Clocks
=========

``clk_core`` runs at 133 MHz (7.518 ns). ``clk_link`` may run at any
frequency above half of the ``clk_core`` frequency (66.5 MHz) up to 100 MHz
(10.0 ns), with no phase relation. The two clock pins stand side by side on
the north edge. The clocks are asynchronous in every mode. Every crossing
between them is a Gray pointer, a flush request or acknowledge through a
synchronizer, or flop FIFO data that is read only after its pointer has
passed a synchronizer. The lower bound on ``clk_link`` comes from the
crossing FIFOs' pointer checks, which expect a synchronized pointer to move
at most two entries between two edges of its reading clock. The chip's own
timing must treat the clocks as asynchronous.

The insertion delays below run from the clock pin to the register and SRAM
clock pins of the whole block, partitions included, in the flat sessions of
T42 in ``func``. The mean is the sign-off figure over the top's own
registers, taken midway between early and late arrival, and it is the
reference of the port budgets in section 6.

==============  ==================  ==============  ============  ==========  ============
Clock           Corner              Earliest (ns)   Latest (ns)   Skew (ns)   Mean (ns)
==============  ==================  ==============  ============  ==========  ============
``clk_core``    slow_1p08V_125C     2.340           3.061         0.721       2.577
``clk_core``    typ_1p20V_25C       1.498           1.961         0.463       1.653
``clk_core``    fast_1p32V_m40C     1.017           1.346         0.329       1.135
``clk_link``    slow_1p08V_125C     0.952           1.309         0.357       1.141
``clk_link``    typ_1p20V_25C       0.606           0.848         0.242       0.725
``clk_link``    fast_1p32V_m40C     0.413           0.596         0.183       0.485
==============  ==================  ==============  ============  ==========  ============

The chip balances its own registers against the mean. The port registers
lie within 0.129 ns (``clk_core``) and 0.139 ns (``clk_link``) of it at
slow, and within 0.049 and 0.054 ns at fast.


6. Port budgets
===============

The budgets below are the input and output delays of the ``func``
constraints, which the ``shift`` constraints repeat. Each is counted from
the clock's mean arrival of section 5. An input must reach its pin within
the budget after that arrival. An output is valid at its pin the budget
before the next edge at that arrival, which leaves the chip that time to
reach its capture register. The minimum of 0.0 ns on every clocked port
holds an input stable until the mean arrival and lets an output change no
earlier.

==============================================================================  ========  =====  ==============  ===========
Ports                                                                           Clock     Edge   Budget (ns)     Minimum
==============================================================================  ========  =====  ==============  ===========
``cnt<k>_tvalid``, ``cnt<k>_tdata``, ``cnt<k>_tlast``                           clk_core  south  in 3.0          0.0
``scan_in[15:0]``, ``scan_out[15:0]``                                           clk_core  south  in and out 3.0  0.0
``radius``                                                                      clk_core  north  in 4.1          0.0
``scan_in[28:16]``, ``scan_out[28:16]``                                         clk_core  north  in and out 4.1  0.0
``link_rx_tvalid``, ``link_rx_tdata``, ``link_rx_tlast``, ``link_tx_tready``    clk_link  north  in 4.5          0.0
``link_rx_tready``, ``link_tx_tvalid``, ``link_tx_tdata``, ``link_tx_tlast``    clk_link  north  out 4.5         0.0
``scan_in[30:29]``, ``scan_out[30:29]``                                         clk_link  north  in and out 4.5  0.0
``rst_core_n``, ``rst_link_n``                                                  none      north  3.0 to the      not checked
                                                                                                 synchronizer
``scan_en``, ``test_mode``                                                      static    north  none            none
==============================================================================  ========  =====  ==============  ===========

Inputs are timed with an sg13g2_buf_4 driving each pin and outputs with a
load of 10 fF. A weaker chip driver or a longer wire at the pin uses up the
budget. The reset bound is a maximum delay from the pin without clock
latency.


7. Resets
=========

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain, and ``test_mode`` bypasses the
synchronizers. Both clocks must run while either reset is low. The minimum
length covers a flush of each crossing FIFO through both domains'
synchronizers, derived in the Cunene-PCA implementation plan, section 2.2.
The outcome of each reset alone is given in the Cunene-PCA interface
specification, section 7, and summarized below.

================  ===================  ==========================================  =====================================
Reset             Minimum low          Clears                                      Keeps
================  ===================  ==========================================  =====================================
``rst_core_n``    16 ``clk_link``      all core state (channel enables, sticky     threshold table and gain maps (SRAM),
                  cycles (160 ns)      bits, counters, tick generator, line        the link side and a record offered
                                       number, open lines) and both FIFOs'         on ``link_tx``
                                       contents
``rst_link_n``    16 ``clk_link``      all link state, ``link_tx_tvalid`` and      core registers, with the parser
                  cycles (160 ns)      both FIFOs' contents                        restarted at a header
================  ===================  ==========================================  =====================================

After the later release ``link_rx_tready`` rises within 24 ``clk_link``
cycles, when the core side can take beats. The core reset's synchronizer
releases at the second ``clk_core`` edge after ``rst_core_n`` rises, or the
third when its first flop resolves late. A count beat on ``cnt<k>_tvalid``
before that edge is discarded, and every later beat is taken. A
``rst_core_n`` assertion stops ``link_rx_tready`` and new ``link_tx`` offers
at the first ``clk_link`` edge after it, or the next one when it comes less
than 3 ns before that edge.


8. Scan
=======

Every flop is a scan flop, and every chain stays within one clock domain
and one partition. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and
no chain inverts its data. The chains are listed below, with lengths from
the chain description of T42.

============  ===================================  ==========  ================  ======
Chains        Owner                                Clock       Length            Pins
============  ===================================  ==========  ================  ======
0 to 15       partition k / 4, its chain k mod 4   clk_core    675, and 673      south
                                                               for k mod 4 = 3
16 to 28      top                                  clk_core    690, and 686      north
                                                               for chain 28
29 and 30     top                                  clk_link    425               north
============  ===================================  ==========  ================  ======

The chains hold 20,608 flops. A load takes 690 shift cycles, 27.6 us at
25 MHz.

The control values in each mode are listed below.

================================  ============  ============  ============
Signal                            func          shift         capture
================================  ============  ============  ============
``scan_en``                       0             1             0
``test_mode``                     0             1             1
``rst_core_n``, ``rst_link_n``    functional    1             1
clock period                      7.518 and     40 ns on      40 ns, one
                                  10.0 ns       both clocks   clock pulsed
================================  ============  ============  ============

Clock gates take their test enable from ``scan_en``, so every gated branch
clocks while the chains shift. The SRAMs are not in the chains, and their
BIST inputs are tied inactive. Shift is timed at 40 ns (25 MHz) on both
clocks at slow and fast, and a shift through all 31 chains of the routed
T42 netlist passed in simulation on the kit's cell models. Capture is timed
at 40 ns in the flat timing of the die (``cunene_pca_capture.sdc``), with
one clock pulsed a pattern. Both resets reach every flop straight from
their pins in capture, are held at 1 through a normal capture, and may move
only while their own clock is low. One capture a domain was simulated on
the final netlist of each level.


9. Views
========

``make handoff LEVEL=cunene_pca`` writes the views below to
``build/handoff/cunene_pca``. The partition's own set, which the top's
netlist and SPEF need for flat timing, is written to
``build/handoff/pca_channel`` by the same target with
``LEVEL=pca_channel``.

==================  ======================================  ======================================================
View                Files                                   Contents
==================  ======================================  ======================================================
layout              ``cunene_pca.gds``                      the block with partition and kit SRAM layouts merged
abstract            ``cunene_pca.lef``                      Metal4 pins, TopMetal2 taps, every layer obstructed
timing model        ``cunene_pca_slow.lib``,                one corner each, slow_1p08V_125C, typ_1p20V_25C and
                    ``cunene_pca_typ.lib``,                 fast_1p32V_m40C
                    ``cunene_pca_fast.lib``
netlist             ``cunene_pca.v``                        gate level, four ``pca_channel`` instances
parasitics          ``cunene_pca_slow.spef``,               one corner each, as the timing model
                    ``cunene_pca_typ.spef``,
                    ``cunene_pca_fast.spef``
constraints         ``cunene_pca_func.sdc``,                one mode each, ``func``, ``shift`` and ``capture``
                    ``cunene_pca_shift.sdc``,
                    ``cunene_pca_capture.sdc``
scan description    ``cunene_pca_scan.txt``,                chains with their ports, clock, edge and length, the
                    ``cunene_pca.chains``                   control values and shift rate; order of every chain
IR drop report      ``cunene_pca_ir.txt``,                  drop of the die at 1.25 times peak power, each level's
                    ``cunene_pca_ir_drop.png``              share, tap currents; drop map
EM report           ``cunene_pca_em.txt``                   worst current density of every supply layer and via
                                                            layer against 60% of the LEF's DC limit
manifest            ``manifest.txt``                        every file with its kind, corner or mode, size and
                                                            SHA-256
==================  ======================================  ======================================================

``make handoff-all`` writes both levels' sets and ``build/handoff/manifest.txt``,
which also names the commit, the final databases and the sign-off, flat IR
and electromigration runs that the reports rest on. The set described here
was written in the ``make signoff`` of 36e1510 from the final databases of
T42 and P35, with no stage rebuilt, and each level's set check
(``handoff_check.txt``) passed.

The figures that rest on a typical-only or abstract model are listed below.

===================================  ================================================================
Figure                               Model
===================================  ================================================================
power, currents, IR drop and EM      cell and SRAM Liberty at typ_1p20V_25C only, typical SPEF and
                                     the bench's peak workload (estimate)
slow and fast parasitics             the kit's extraction rules are nominal only, so the slow and fast
                                     SPEF scale capacitance by 1.12 and 0.88
timing at the fast corner            the kit's SRAM fast view is fast_1p32V_m55C, against the cells'
                                     fast_1p32V_m40C
top-level LVS                        partitions and SRAMs as black boxes. The partition passed its
                                     own LVS in P35, and the kit's SRAMs were not checked inside
top-level sign-off timing            partitions as their Liberty views. The flat sessions read the
                                     partitions' netlist and SPEF, at slow and fast only
block timing model                   written from the routed database, with minimum and maximum
                                     clock tree arcs on both clock pins, without derates and with
                                     no driving cell on the clock pins
===================================  ================================================================

The clock tree arcs of each view give the earliest and latest arrival of
each clock edge over every register and SRAM clock pin of the level. Clock
gates are no sinks, and an SRAM's BIST clock carries no clock. A partition's
registers count through its clock pin, as the arrival there plus the
partition view's own arc. The arcs are written without derates and with no
driving cell on the clock pins, as every other arc of the model is, so the
chip's own derates and clock driver apply on top of them. The set check
measures the same arrivals on the final database with the hand-off SPEF of
each corner and fails on an arc that is off by more than 5% or 50 ps,
whichever is larger. No arc is accepted with other sinks.

write_timing_model takes a partition's clock pin as a sink without the
partition's own tree. The views of a level that holds partitions therefore
have their clock tree arcs rewritten from the full latency of each sink.
The arcs of ``cunene_pca`` in the hand-off set of T42 are listed below,
each equal to the final database's to 0.001 ns.

==============  ================  ============  ============  ============  ============
Clock           Corner            Early rise    Early fall    Late rise     Late fall
                                  (ns)          (ns)          (ns)          (ns)
==============  ================  ============  ============  ============  ============
``clk_core``    slow_1p08V_125C   2.379         2.335         2.856         2.841
``clk_core``    typ_1p20V_25C     1.541         1.544         1.832         1.842
``clk_core``    fast_1p32V_m40C   1.050         1.055         1.261         1.265
``clk_link``    slow_1p08V_125C   0.812         0.857         1.051         1.068
``clk_link``    typ_1p20V_25C     0.528         0.560         0.698         0.729
``clk_link``    fast_1p32V_m40C   0.374         0.381         0.506         0.523
==============  ================  ============  ============  ============  ============

The early arcs of ``clk_core`` at slow are partition registers, reached
through ``u_chan2/clk_core`` and the partition view's own arc. Every other
arc of ``clk_core`` is a top register of the merge. The partition's own
arcs of ``clk_core`` are 1.266 to 1.565 ns at slow, 0.842 to 1.035 ns at
typical and 0.602 to 0.721 ns at fast.


10. Limitations and open items
==============================

The open items below are the known limitations of Cunene-PCA, section 1,
and those found for integration.

- The flat IR drop of the die takes 1.70% of the 2% budget, so the chip's
  grid may drop at most 3.59 mV up to the taps at 1.25 times peak power.
  The drop rests on the typical corner's power and on ideal sources at the
  taps.
- The worst supply segment of the top, a VSS pin finger of a standard
  cell on Metal1 at (1829.46, 1777.10) near the north edge, carries 76% of
  the 60% electromigration bar at 1.25 times peak power.
- The top holds 20,071 cells of its own, 1.7 times the first estimate of
  12,000, because the merge keeps its result store of three line buffers
  in scan flops.
- Mutants that no test at the ports reaches are listed with their reasons
  in the run records "Bench and mutants, a32d043", "Merge area and the
  result store" and "Release 1.4, trial build".
- The abstract obstructs every layer over the whole outline, keep-out
  included. A chip flow that places the monitor from the abstract must cut
  that obstruction over the square first.
- Both SDC files source the sign-off command's SDC procedures
  (``/opt/signoff/sdc.tcl``) for the mean clock arrival. A chip timing
  session without it cannot read them and must give each budget's clock
  reference in its own terms.

