# ----------------------------------------------------------------------------
# pca_channel_shift.sdc : channel partition, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift at 25 MHz holds both scan controls high, which selects the scan input
# of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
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
# Count stream and scan chains, south edge
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The functional budgets are kept, so that the shift mode needs no port
# timing of its own at the top.
set south_inputs [get_ports {cnt_* scan_in*}]
set_input_delay  {*}$outside -max 3.3 $south_inputs
set_input_delay  {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 3.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Tick, configuration, lines and status, north edge
# ----------------------------------------------------------------------------
# The top's distribution and result registers sit right above the partition.
set north_inputs [get_ports {tick_* cfg_*}]
set_input_delay  {*}$outside -max 3.5 $north_inputs
set_input_delay  {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 3.5 [get_ports {line_* sts_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {line_* sts_*}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_core_n drives the flops' asynchronous resets. While test_mode bypasses
# the top's synchronizer, the release comes straight from the die pin with no
# relation to clk_core, so no clocked check applies. The bound keeps the wire
# and buffer delay within the functional mode's budget, and removal is not
# checked.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
