# ----------------------------------------------------------------------------
# finish.tcl : final database, DEF, netlist and extracted timing
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/clock.tcl
source flow/checks/sdc.tcl
source flow/checks/supply.tcl
source flow/checks/names.tcl
set_thread_count $threads

read_db $build_dir/6_4_eco.odb
read_libraries {slow fast}
if {![grt::have_detailed_routes]} {
  utl::error FLW 94 "6_4_eco.odb holds no detailed routes"
}

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches. The netlist leaves out the fill, which has no function.
global_connect
check_supply {VDD VSS}
check_verilog_names
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_stage_db $build_dir/6_final.odb

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc_checked [sdc_file $flow_mode]
write_corner_spefs {slow fast} $build_dir/final
read_corner_spefs {slow fast} $build_dir/final
report_stage_timing $report_dir/6_4_final_timing.txt
report_clock_tree clk_core $report_dir/6_4_final_clock.txt

# Reset trees: latest recovery at slow, earliest removal at fast
set reset_report $report_dir/6_4_final_reset.txt
report_checks -path_delay max -path_group asynchronous -corner slow -group_path_count 1 \
  -fields {slew cap fanout} -digits 3  > $reset_report
report_checks -path_delay min -path_group asynchronous -corner fast -group_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $reset_report
