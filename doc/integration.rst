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

The figures in this document are those of release 1.4: run T39 of the top,
built on run P29 of the partition by ``make signoff`` in a clean clone of
commit 57532df (run record "Release 1.4"). A figure from another run names
it. Figures of power, supply current, IR drop and electromigration rest on
the typical corner alone and on the kit's SRAM models, and are estimates.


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

The square of run T39 is given below.

=================  ==========================  =========================
Quantity           x (um)                      y (um)
=================  ==========================  =========================
extent             1,148.16 to 1,298.40        1,425.06 to 1,580.04
size               150.24                      154.98
centre             1,223.28                    1,502.55
=================  ==========================  =========================

The block's use of each layer inside the square is listed below, as found
in the final database of run T39.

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
outline. Sign-off of T39 counts no signal wire on TopMetal1 or TopMetal2.
The chip connects only to the Metal4 pins from outside the outline and to
the TopMetal2 taps.

The abstract carries no antenna figures, so the chip's router cannot judge
the gate behind an input pin. The chip must therefore place a diode beside
each of the block's input pins, on its own side, as the top does beside
each partition input. From commit 7f2b3bb on, the flow also puts a diode
beside every gate that an input pin drives inside the block. Release 1.4's
flow did not place them.


4. Supplies
===========

The top's grid carries vertical current on TopMetal1 pairs (10 um straps
3 um apart) at a pitch of a seventh of the partition pitch, in the edge
bands, in the channels and in the strip. Every band and channel holds a
strap of each net over the partitions' full height. Horizontal TopMetal2
pairs (10 um straps 15 um apart) cross the whole die and join the
partitions' TopMetal1 supply pins through TopVia2. In T39 they stand at a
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
(estimate). It was summed from the top's sign-off IR solution of T39, at
the typical corner and 1.20 V, as the current that leaves each tap's
source area at the die edge, and scaled by 1.2519 from the run's
152.5 mA a rail to 1.25 times the peak workload's 183.28 mW. Each net's
taps add up to 191.2 mA.

==========  =====  ============  ============
Site        Edge   VDD (mA)      VSS (mA)
==========  =====  ============  ============
W/6         south  39.24         42.49
W/2         south  51.18         49.80
5W/6        south  45.18         39.02
W/6         north  15.66         18.91
W/2         north  19.92         23.85
5W/6        north  20.04         17.14
==========  =====  ============  ============

The south taps carry about three quarters of the current, because the
partitions stand along the south edge. The heaviest tap carries 51.2 mA,
against 153.6 mA for 60% of the TopMetal2 DC limit over 16 um (Cunene-PCA
implementation plan, section 8).

The drop limit is 2% of 1.20 V (24 mV) per rail at 1.25 times peak power,
counted from the taps. The plan shares it as 0.6% inside a partition and
1.0% in the top. The measured drops are listed below (estimates).

==============================  ==============  =====================  =========
Drop                            Limit           Measured               Run
==============================  ==============  =====================  =========
partition, its own share        0.6%            0.038%                 P29
top, its own share              1.0%            0.43% (5.11 mV VDD,    T39
                                                4.36 mV VSS)
flat die, 1.25 x peak power     24 mV           20.30 mV VDD,          T39, P29
                                                17.90 mV VSS
==============================  ==============  =====================  =========

The flat run gives each cell 1.25 times its power in its level's sign-off
run and solves the assembled die from its twelve taps, with ideal sources
of 1 um at the die edge. Its worst drops lie in the partitions, 210 to
300 um below their north edge, and exceed the sum of the two levels' own
figures, because neither level's run sees the other's grid (run record
"Flat IR at the sign-off power"). The block therefore takes 20.30 mV
(1.69%) of the 24 mV budget. If the chip holds the same 2% from its own
supply to every cell, its grid may drop at most 3.70 mV up to the taps at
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
T39 in ``func``. The mean is the sign-off figure over the top's own
registers, taken midway between early and late arrival, and it is the
reference of the port budgets in section 6.

==============  ==================  ==============  ============  ==========  ============
Clock           Corner              Earliest (ns)   Latest (ns)   Skew (ns)   Mean (ns)
==============  ==================  ==============  ============  ==========  ============
``clk_core``    slow_1p08V_125C     2.270           2.994         0.724       2.523
``clk_core``    typ_1p20V_25C       1.443           1.953         0.510       1.609
``clk_core``    fast_1p32V_m40C     0.980           1.369         0.389       1.100
``clk_link``    slow_1p08V_125C     0.961           1.289         0.328       1.128
``clk_link``    typ_1p20V_25C       0.611           0.820         0.209       0.717
``clk_link``    fast_1p32V_m40C     0.415           0.574         0.158       0.480
==============  ==================  ==============  ============  ==========  ============

The chip balances its own registers against the mean. The port registers
lie within 0.167 ns (``clk_core``) and 0.117 ns (``clk_link``) of it at
slow, and within 0.065 and 0.043 ns at fast.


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
the chain description of T39.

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
T39 netlist passed in simulation on the kit's cell models. Capture is timed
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
and electromigration runs that the reports rest on. The release's set was
written in the ``make signoff`` of 57532df from the final databases of T39
and P29, with no stage rebuilt, and each level's set check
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
                                     own LVS in P29, and the kit's SRAMs were not checked inside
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
Release 1.2's slow view gave the arrival at ``u_chan2/clk_core`` alone
(0.967 ns) as the early rising arc of ``clk_core``, and the set check
fails on it. The arcs of ``cunene_pca`` in the hand-off set of T39 are
listed below, each equal to the final database's to 0.001 ns.

==============  ================  ============  ============  ============  ============
Clock           Corner            Early rise    Early fall    Late rise     Late fall
                                  (ns)          (ns)          (ns)          (ns)
==============  ================  ============  ============  ============  ============
``clk_core``    slow_1p08V_125C   2.336         2.305         2.798         2.764
``clk_core``    typ_1p20V_25C     1.487         1.479         1.828         1.825
``clk_core``    fast_1p32V_m40C   1.013         1.009         1.285         1.276
``clk_link``    slow_1p08V_125C   0.824         0.867         1.037         1.038
``clk_link``    typ_1p20V_25C     0.535         0.562         0.672         0.704
``clk_link``    fast_1p32V_m40C   0.378         0.384         0.487         0.503
==============  ================  ============  ============  ============  ============

The early and late arcs of ``clk_core`` are top registers of the merge at
every corner, so the partitions' registers lie between them. The partition's own arcs of ``clk_core`` are 1.300 to 1.622 ns at
slow, 0.871 to 1.077 ns at typical and 0.628 to 0.752 ns at fast.


10. Limitations and open items
==============================

The open items below are the known limitations of Cunene-PCA, section 1
(Release 1.4), and those found for integration.

- The flat IR drop of the die takes 1.69% of the 2% budget, so the chip's
  grid may drop at most 3.70 mV up to the taps at 1.25 times peak power.
  The drop rests on the typical corner's power and on ideal sources at the
  taps.
- The worst supply segment of the top, a Metal1 VSS rail of the top row at
  (1823.45, 1791.72), carries 80% of the 60% electromigration bar at
  1.25 times peak power.
- The strict antenna deck finds a ratio of 203.9 against 200 at the gain
  SRAM's ``A_DIN[22]`` input of every partition, on one Metal3 net, inside
  the 220 that may stand with a written reason. It also finds 200.6 on the
  top's Metal3 net ``chan3_cfg_wdata[29]`` at partition 3's port register.
  The kit's own deck passes every gate. The same commit built in a
  checkout whose path has over 15 characters gives another layout, whose
  partition has the gain SRAM's ``A_ADDR[6]`` at 243.6 (run P30, run
  record "Antenna diodes at block pins"), so release 1.4 holds only as the
  build of its record.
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

