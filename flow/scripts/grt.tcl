# ----------------------------------------------------------------------------
# grt.tcl : global route, repair on routed wires, antennas
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
source flow/scripts/clock.tcl
source flow/scripts/diodes.tcl
source flow/checks/sdc.tcl
set_thread_count $::env(ROUTE_THREADS)

read_db $build_dir/6_1_cts.odb
read_libraries {slow fast}
set_dont_use $dont_use_cells
set_parasitic_estimates

set ::clock_tree_built 1
read_sdc_checked [sdc_file $flow_mode]

# ----------------------------------------------------------------------------
# Diodes at block pins and ports
# ----------------------------------------------------------------------------
# Placed ahead of the global route, so that the repairs see their load, and
# again after the repairs for the nets that a new buffer split.
set diodes [place_input_diodes pin_diode]
global_connect
detailed_placement
check_placement -verbose
report_diode_moves $diodes

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal [join $route_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/6_2_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
utl::info FLW 90 "timing on global routes, before repair"
report_stage_timing $report_dir/6_2_grt_before_timing.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each repair moves cells, so their nets are routed again incrementally.
global_route -start_incremental
set_max_transition $max_data_slew [current_design]
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_2_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 \
  -max_buffer_percent $hold_buffer_percent
set diodes [place_input_diodes repair_diode]
global_connect
detailed_placement
report_diode_moves $diodes
global_route -end_incremental -congestion_report_file $report_dir/6_2_congestion_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $report_dir/6_2_antennas.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
global_connect
estimate_parasitics -global_routing
report_stage_timing $report_dir/6_2_grt_timing.txt

write_stage_db $build_dir/6_2_grt.odb
