# ----------------------------------------------------------------------------
# config.tcl : cunene_pca implementation settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partition is a hardened block here, read from its LEF and Liberty, so
# its own RTL stays out of the top's synthesis.
set top_module   cunene_pca
set rtl_files    {}
foreach file [lsort [glob rtl/*.sv]] {
  if {[string match rtl/pca_chan* $file]} continue
  lappend rtl_files $file
}
set rtl_files    [concat rtl/pca_pkg.sv [lsearch -all -inline -not -exact $rtl_files rtl/pca_pkg.sv]]
set sdc_files    {
  func   constraints/cunene_pca_func.sdc
  shift  constraints/cunene_pca_shift.sdc
}
set flow_mode    func
set macros       {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks       {pca_channel}
set view_files   {}
set threads      4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The top's logic is mostly wide selects over the merge's row store and
# queues. The mapper with area recovery takes 23% fewer cells there than the
# delay mapper the partition uses (29,504 against 38,272), and the top's own
# paths are short enough for it.
set clock_period_ps  7518
set abc_script       "+strash;dch;&get -n;&nf;&put;topo;stime -c"

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The partition outline is read from its LEF.
set partition_master   pca_channel
set partition_count    4

# Bands and channels are whole sites wide, so every partition origin and every
# partition pin stays on the top's Metal4 tracks. The west and east bands are
# as wide as the channels, so that one TopMetal1 pitch puts a strap pair in
# each of them. The south and north bands are nine rows high, to hold a
# pair of 10 um TopMetal2 straps 5 um apart.
set edge_band          29.76
set channel_width      29.76
set edge_band_height   34.02

# An empty strip height is derived from the netlist at the top's utilization,
# with the cell area that placement repair adds and one tie cell for every
# 6.8 tied pins, as placement shares them at a span of 60 um, so that the
# placed strip lands on the target. Repair added 6.0% in run T15 (991,598 um2
# placed against 935,630 synthesized), which gives 167 rows.
set strip_height       {}
set strip_height_min   200.0
set strip_utilization  0.54
set repair_allowance   0.06
set tie_pins_per_cell  6.8

set keepout_size       150.0
set macro_halo         {10 10}
set macro_orients      {* R0}
set threshold_macro    {RM_IHPSG13_1P_256x32_c2_bm_bist *}
set fifo_macros        {RM_IHPSG13_2P_256x32_c2_bm_bist {*low* *high*}}

set signal_layers      {Metal2 Metal5}
set pin_layer          Metal4
set pin_size           {0.24 0.72}
set pin_pitch          2.40
set north_pin_anchor   clk_core
set north_pin_order    {
  {^radius\[}
  {^scan_en$}
  {^test_mode$}
  {^scan_(in|out)\[(1[6-9]|2[0-9]|30)\]$}
  {^rst_core_n$}
  {^link_rx_}
  {^rst_link_n$}
  {^clk_link$}
  {^clk_core$}
  {^link_tx_}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width           0.44

# TopMetal1 pairs: width, spacing and pairs per partition pitch. TopMetal2
# pairs: width, spacing and the pitch aimed at, which is stretched to fill the
# die between the band pairs. A band pair lies in each of the south and north
# bands, edge_strap_offset from the die edge (pdngen wants the offset at
# least half a strap), with the 5 um spacing that TM2.bR asks of straps over
# 5 um wide. The first flat run of the assembled
# die dropped 37 mV against 24 mV, most of it along 5 um band straps from the
# taps at W/6 and 5W/6 to the nearest channel, so the bands and the strip's
# TopMetal1 were widened and the taps reach into the mesh. The TopMetal1
# pairs are 3 um apart: at 4 um each VSS strap stood 3.2 um from the next
# partition's TopMetal1 obstruction, pdngen dropped it over the partitions'
# height, and the flat die's VSS dropped 32.9 mV (run T17).
set vertical_strap       {10.00  3.00     7}
set horizontal_strap     {10.00  15.00    50.00}
set band_strap           {10.00  5.00}
set edge_strap_offset    5.00

#                        width   spacing  pitch    offset
set sram_strap           {2.00   2.00     12.00    2.00}

# VDD and VSS enter at six TopMetal2 taps each, paired at W/6, W/2 and 5W/6
# on the north and south edges. A tap's stub reaches the first mesh strap of
# its net, and the other net's straps on the way are broken round it.
set tap_fractions        {0.1666667 0.5 0.8333333}
set tap_width            16.00
set tap_gap              10.00
set tap_clearance        5.00

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains      15
set scan_domains     {clk_core {16 17 18 19 20 21 22 23 24 25 26 27 28} clk_link {29 30}}
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.60
set timing_driven    1

# The placer weights the most critical nets by up to this factor. At its
# default the top's merge fan-out nets were pulled together so hard that
# placement repair began at -1.8 ns, against -0.6 ns at 3.
set net_weight_max   3.0

# Setup is repaired to 0.6 ns of slack, because it reads about 0.6 ns worse
# at global route than at placement.
set repair_setup     1
set setup_margin     0.6
set case_ports       {scan_en test_mode}

# Each reset net gets its own buffer tree: leaves of at most the Liberty
# fanout limit, branches inside a band, one buffer for each band and a root
# beside the driver.
set reset_pin        RESET_B
set reset_fanout     8
set reset_cells      {leaf sg13g2_buf_8 branch sg13g2_buf_16 band sg13g2_buf_16 root sg13g2_buf_16}

# Tied pins share a tie cell, up to the fanout limit, where their bounding box
# stays within the span (half perimeter, um).
set tie_fanout       8
set tie_span         60.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# clk_core runs on an H-tree to the partitions' clock pins, along a line in
# the strip this far (um) above them and below the keep-out, and the strip's
# own tree is delayed to the partitions' insertion. clk_link gets a tree of
# its own at the pin field.
set clock_ports          {clk_core clk_link}
set clock_spine          trunk
set trunk_height         30.0
set clock_trunk_nets     {clock_trunk_*}
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_size        8
set cts_leaf_diameter    60
set cts_buffer_distance  150
set cts_delay_buffer       sg13g2_buf_4
set cts_balance_tolerance  0.08
set cts_balance_rounds     12

# Setup is repaired with a margin for routing. The hold margin covers the
# difference between estimated and extracted wires.
# Repair holds every data net to this slew (ns), well inside Liberty's
# 2.5 ns, because a weak gate on a long net to a channel repeater passed
# repair at its Liberty limit and then cost 1.8 ns on the routed wire.
set max_data_slew        0.75

set cts_setup_margin     0.3
set hold_margin          0.04
set hold_buffer_percent  20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals are routed on Metal1 to Metal5, below the grid's TopMetal1 and
# TopMetal2. Metal2 keeps most of its tracks for pin access, which halves
# detailed routing on this kit.
set route_layers         {Metal1 Metal5}
#                        layer   reserve
set route_adjustments    {Metal1  0.5
                          Metal2  0.65
                          Metal3  0.5
                          Metal4  0.15
                          Metal5  0.15}
set route_setup_margin   0.05
set antenna_cell         sg13g2_antennanp
set antenna_margin       30
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_rounds       3

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The ECO on the routed database times against extracted wires, so it works
# to small margins. Hold keeps 0.08 ns, because the ECO's own legalizing and
# wires took 0.023 ns at slow (run T6) and, on an input buffer upsized for
# slew, 0.064 ns at fast in the first trial of the clock moves.
set eco_setup_margin     0.05
set eco_hold_margin      0.08
set slew_buffer          sg13g2_buf_4

# Setup keeps 0.05 ns, and hold buffers may not take it below that: with
# 0.0 there, 755 hold buffers left -0.063 ns at slow once routed. A second
# round corrects the clock moves on the first round's own wires, where
# moved leaves ran up to 0.3 ns earlier than estimated (run T7). The third
# round only gives early branches delay buffers. In run T18 a leaf that the
# first round's slew pass had moved arrived 0.2 ns earlier than estimated,
# with clk_core skew at 0.759 ns: its new driver ran 0.13 ns earlier once
# later moves had taken loads off its net, and its own delay fell 0.075 ns
# with its input slew.
set eco_rounds           3
set eco_clock_pad_rounds {3}

# Each clock's sinks, the partitions' registers included, are held in a
# window of late arrivals at slow that ends at the latest of them and starts
# where an early arrival lies the skew target below that end. The early
# arrival is the late one times the ratio of the SDC's derates, which the ECO
# checks against the routed tree. The target stays 0.03 ns inside 0.75 ns,
# for the later rounds and the final routing, which took 0.04 ns in the
# first trial. A window of fixed times (2.35 to 2.92 ns) left 0.790 ns of
# clk_core skew once the tree moved (run T15). A clk_link target of 0.55 ns
# moved 808 branches in the first round (run T17). The partitions get delay
# buffers at their clock pins where their registers, from the pin's arrival
# and the slow view's latencies, start before the window.
set eco_clock_skew       {clk_core 0.72 clk_link 0.72}
set eco_clock_derate     {0.95 1.05}

# The pad-only round's window may end this much (ns) past the first round's,
# where branches ended later than their moves' estimates. One delay step
# more would let a single late outlier pad most of the tree.
set eco_clock_raise      0.15

# The pad-only round pads clk_core to a tighter target, because the final
# routing took T27 from the round's 0.72 ns to 0.751 ns across the hierarchy
# (a register 0.027 ns earlier than the round had timed it).
set eco_clock_pad_skew   {clk_core 0.70}

# Sign-off holds clock pins to 0.15 ns of slew at typical, which is 0.18 to
# 0.20 ns at slow here. A branch moves only to a driver within reach (um).
set eco_clock_slew       0.17
set eco_clock_reach      250

# An SRAM output keeps 0.05 pF of load, against 0.064 pF in its slow view.
set eco_macro_output_cap 0.05

# Clock nets that the ECO routes again keep off Metal1, where the router
# gave a trunk net a segment of the minimum width (run T6).
set eco_clock_layers     {Metal2 Metal5}
