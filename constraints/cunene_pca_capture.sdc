# ----------------------------------------------------------------------------
# cunene_pca_capture.sdc : top level, scan capture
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
# The tester pulses the capture clock at the shift period.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]

set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_link]
set_clock_uncertainty -hold  0.05 [get_clocks {clk_core clk_link}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Capture holds scan_en low and test_mode high. test_mode stays high from
# the first load to the last unload, and scan_en falls half a shift period
# before the capture edge and rises half a period after it, so both are
# constants of the mode. The scan_en tree (8.5 ns at slow to the
# partitions' clock gates) is far shorter than that half period.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# The functional inputs carry the pattern's values. The tester applies them
# in the cycle before the capture edge and holds them through it, but they
# change from one pattern to the next, so they are timed with the functional
# budgets rather than held by case analysis.
set core_outside [at_mean_arrival clk_core]

set_input_delay  {*}$core_outside -max 3.0 [get_ports {cnt*}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {cnt*}]

# The scan inputs are not held. Their next bits reach only the scan data
# pins, which the flops ignore while scan_en is low, and they keep the shift
# budgets. The scan outputs show the last flop of each chain, which the
# tester strobes before the first unload edge.
set partition_scan_in  [scan_ports in 0 15]
set partition_scan_out [scan_ports out 0 15]

set_input_delay  {*}$core_outside -max 3.0 $partition_scan_in
set_input_delay  {*}$core_outside -min 0.0 $partition_scan_in
set_output_delay {*}$core_outside -max 3.0 $partition_scan_out
set_output_delay {*}$core_outside -min 0.0 $partition_scan_out

# ----------------------------------------------------------------------------
# clk_core: radius word, top chains and core reset, north edge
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

# test_mode bypasses both reset synchronizers, so the core reset pin drives
# the reset of every clk_core flop in the top and the partitions. The tester
# holds it high through a normal capture. A pattern that tests the reset
# asserts and releases it only while clk_core is low, because a release at
# the capture edge would be a race. The budget of the north inputs
# therefore counts from the falling edge, and every flop's recovery is
# checked against the next capture edge and its removal against the last.
# The functional mode's bound and false hold path on the reset pins are
# left out, because here the pins reach every flop.
set_input_delay  {*}$core_outside -clock_fall -max 4.1 [get_ports rst_core_n]
set_input_delay  {*}$core_outside -clock_fall -min 0.0 [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# clk_link: inbound link, event link, link chains and link reset, north edge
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

# The link reset drives every clk_link flop straight from its pin and moves
# only while clk_link is low, as the core reset does in its own domain.
set_input_delay  {*}$link_outside -clock_fall -max 4.5 [get_ports rst_link_n]
set_input_delay  {*}$link_outside -clock_fall -min 0.0 [get_ports rst_link_n]

# The core reset pin also resets the link ports' own synchronizer of it, so
# it is timed against clk_link as well, and moves only while both clocks are
# low.
set_input_delay  {*}$link_outside -clock_fall -max 4.5 -add_delay [get_ports rst_core_n]
set_input_delay  {*}$link_outside -clock_fall -min 0.0 -add_delay [get_ports rst_core_n]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_link
# ----------------------------------------------------------------------------
# A capture pattern pulses one clock only, so the data on a crossing was
# launched by the last shift edge, a whole period before the receiving
# clock's capture edge. The bound of half the shift period keeps those paths
# checked as in shift. Hold is not checked, because the launching domain does
# not switch at the other clock's capture edge.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
