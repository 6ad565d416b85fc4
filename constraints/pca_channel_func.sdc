# ----------------------------------------------------------------------------
# pca_channel_func.sdc : channel partition, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 7.518 [get_ports clk_core]
set_clock_uncertainty -setup 0.23 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds both scan controls low, which selects the functional
# data input of every scan flop and leaves the clock gates to their enables.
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
# Count stream and scan chains, south edge
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the partition's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# The count stream's 3.0 ns at the die pin, plus 0.3 ns for the top's wire
# from the south pins to the partition edge. The scan pins sit beside it.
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
# rst_core_n drives the flops' asynchronous resets, and its release comes from
# the top's synchronizer on clk_core. Recovery and removal are therefore
# clocked checks, with the budget of the other north inputs.
set_input_delay  {*}$outside -max 3.5 [get_ports rst_core_n]
set_input_delay  {*}$outside -min 0.0 [get_ports rst_core_n]
