# ----------------------------------------------------------------------------
# cunene_pca_func.sdc : top level, functional mode
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Scan ports of a range of chains
proc scan_ports {direction first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_${direction}\[$chain\]"
  }
  return [get_ports $names]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 7.518 [get_ports clk_core]
create_clock -name clk_link -period 10.0  [get_ports clk_link]

set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_link]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_link}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds both scan controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates and design rules
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# clk_core: count streams and partition chains, south edge
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 3.0 [get_ports {cnt*}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {cnt*}]

# The chains carry no meaning in this mode. Their pins get the count
# stream's budget, because they sit beside it and meet the same partitions.
set partition_scan_in  [scan_ports in 0 15]
set partition_scan_out [scan_ports out 0 15]

set_input_delay  {*}$core_outside -max 3.0 $partition_scan_in
set_input_delay  {*}$core_outside -min 0.0 $partition_scan_in
set_output_delay {*}$core_outside -max 3.0 $partition_scan_out
set_output_delay {*}$core_outside -min 0.0 $partition_scan_out

# ----------------------------------------------------------------------------
# clk_core: radius word and top chains, north edge
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 4.1 [get_ports {radius*}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {radius*}]

# Top core chains, beside the radius pins
set core_scan_in  [scan_ports in 16 28]
set core_scan_out [scan_ports out 16 28]

set_input_delay  {*}$core_outside -max 4.1 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 4.1 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# ----------------------------------------------------------------------------
# clk_link: inbound link, event link and link chains, north edge
# ----------------------------------------------------------------------------
set link_outside [at_mean_arrival clk_link]

set link_inputs  [get_ports {link_rx_tvalid link_rx_tdata* link_rx_tlast link_tx_tready}]
set link_outputs [get_ports {link_rx_tready link_tx_tvalid link_tx_tdata* link_tx_tlast}]

set_input_delay  {*}$link_outside -max 4.5 $link_inputs
set_input_delay  {*}$link_outside -min 0.0 $link_inputs
set_output_delay {*}$link_outside -max 4.5 $link_outputs
set_output_delay {*}$link_outside -min 0.0 $link_outputs

# Top link chains
set link_scan_in  [scan_ports in 29 30]
set link_scan_out [scan_ports out 29 30]

set_input_delay  {*}$link_outside -max 4.5 $link_scan_in
set_input_delay  {*}$link_outside -min 0.0 $link_scan_in
set_output_delay {*}$link_outside -max 4.5 $link_scan_out
set_output_delay {*}$link_outside -min 0.0 $link_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset pin is asserted and released with no relation to any clock and
# reaches only the two-flop synchronizer of its own domain while test_mode
# holds the bypass off, so no clocked check applies to it. The bound keeps the pin's wire to its synchronizer
# short, and removal is not checked, because the synchronizer takes the
# release. Every flop behind a synchronizer, in the partitions too, gets
# clocked recovery and removal checks.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_link
# ----------------------------------------------------------------------------
# Every crossing is a Gray pointer, a flush request or acknowledge through a
# synchronizer, or the flop FIFO's data, which is read only after its pointer
# has passed the synchronizer. A bound of one period of the faster clock keeps
# the bits of a Gray pointer within one receiving cycle of each other. Hold is
# not checked, because the receiving flops sample asynchronously anyway.
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay 7.518 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
