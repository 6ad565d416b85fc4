# ----------------------------------------------------------------------------
# config.tcl : pca_channel implementation settings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set top_module   pca_channel
set rtl_files    [concat \
  rtl/pca_pkg.sv \
  [lsort [glob rtl/pca_chan_*.sv]] \
  rtl/pca_channel.sv \
  rtl/pca_clock_gate.sv \
  rtl/pca_sram_1p.sv \
  rtl/pca_sram_2p.sv]
set sdc_files    {
  func   constraints/pca_channel_func.sdc
  shift  constraints/pca_channel_shift.sdc
}
set flow_mode    func
set macros       {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set blocks       {}
set threads      4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set clock_period_ps  7518
set abc_script       "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core holds the frozen netlist's placed cells (303,751 um2 with scan,
# ties and repair buffers) and the three SRAMs (242,022 um2) at 52%. The width
# is the 2P macro (702.83 um) and a 176 um east column of logic and channel,
# so that the die comes out about twice as wide as tall, and 317 rows of
# core give the height. The margin keeps the rails and their vias inside the
# outline.
#                          x         y
set die_size             {880.32   1205.82}
set core_margin          {0.96     3.78}
set macro_halo           {10.08    7.56}
set macro_orients        {*acc_lo* R0 *acc_hi* MX *gain* MX}

# Bands between the macros, south to north. The rest of the height goes to
# the detector band in the north. The input band holds the input and
# correction units; at 180 um their cells spilled into the other bands, and
# the nets back to them crossed over the macros, where Metal1 to Metal4 are
# blocked. The nine rows that the 52% outline takes off come from the input
# and accumulate bands, which were 34% and 31% full in run P16 against 44%
# in the detector band.
set input_band_height      245.0
set accumulate_band_height 131.0

set signal_layers        {Metal2 Metal4}
set pin_size             {0.24 0.72}
set pin_spacing          2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains      4
set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
#                        width   spacing  pitch    offset
set rail_width           0.44
set top_strap            {4.00   4.00     50.16    10.00}
set sram_strap           {2.00   2.00     12.00    2.00}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.62
set timing_driven    1

# The placer weights the most critical nets by up to this factor, as at the
# top, where its default gave much worse slack.
set net_weight_max   3.0

set repair_setup     1

# Placement repair works to this margin, since the clock tree and routing
# take some slack back from near-critical paths.
set setup_margin     0.3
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
# The spine gives each band its own tree. Leaves stop at the Liberty fanout
# limit of 8, which binds clock nets too.
set clock_ports          {clk_core}
set clock_spine          bands
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_size        8
set cts_leaf_diameter    60
set cts_buffer_distance  100

# The band trees and gated branches are balanced at the slow corner by
# buffers ahead of the early groups' roots. One buffer there adds about
# 0.07 ns, so a tolerance below that made the bands overtake each other in
# turn.
set cts_delay_buffer       sg13g2_buf_4
set cts_balance_tolerance  0.08
set cts_balance_rounds     8

# Nets between bands get repeaters at the channel's end of each band, within
# this depth (um) of the macro edge. Signal and clock repeater cells.
set channel_buffers      {sg13g2_buf_4 sg13g2_buf_8}
set channel_depth        25.0

# Setup is repaired with some margin for routing. The hold margin covers the
# difference between estimated and extracted wires, and the buffer budget
# leaves room for the 0.8 ns that the SRAM inputs need at the slow corner.
# Repair holds every data net to this slew (ns), well inside Liberty's
# 2.5 ns, because a weak gate on a long net to a channel repeater passed
# repair at its Liberty limit and then cost 1.8 ns on the routed wire.
set max_data_slew        0.75

set cts_setup_margin     0.2
set hold_margin          0.04
set hold_buffer_percent  20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Signals are routed on Metal1 to Metal4, below the grid's Metal5 and
# TopMetal1. Metal3 is the only full horizontal layer, and the bands' east
# ends overflowed on it, so Metal1 carries half its tracks as well. Metal2
# keeps 30% for pin access. The channel is the only vertical path between
# the bands, and a reserve of 65% on Metal2 left it short.
set route_layers         {Metal1 Metal4}
#                        layer   reserve
set route_adjustments    {Metal1  0.5
                          Metal2  0.3
                          Metal3  0.15
                          Metal4  0.15}
set route_setup_margin   0.05
set antenna_cell         sg13g2_antennanp
set antenna_margin       30
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_rounds       3

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The ECO on the routed database times against extracted wires. Setup is
# repaired to 0.35 ns, because the one functional path left near it
# (u_input.in_valid_reg to s1_clear_reg, across three bands and two pairs
# of channel repeaters) fell from +0.316 ns in P22 to +0.168 ns in trial
# P23 with no change of its own, and hold to 0.035 ns, which keeps the
# SRAM inputs at P22's +0.024 ns or better in flat timing too.
set eco_setup_margin     0.35
set eco_hold_margin      0.035
set slew_buffer          sg13g2_buf_4

# A second round takes up what the first one's hold cells and routing left:
# a clean rebuild left one SRAM input at 0.629 ns of slew against its
# 0.595 ns, behind a hold delay cell that came after the slew repair.
set eco_rounds           2
