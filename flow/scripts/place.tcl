# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching and early repair
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
source flow/checks/sdc.tcl
source flow/checks/macros.tcl
source flow/checks/supply.tcl
set_thread_count $threads

read_db $build_dir/4_pdn.odb
read_libraries {slow fast}
set_dont_use $dont_use_cells
set_parasitic_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

read_sdc_checked [sdc_file $flow_mode]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The scan inputs drive nothing until the chains are stitched, and the
# placer's timer gives such an input its whole input delay as negative slack
# (-3.3 ns in the partition), which flattens the weights of the real critical
# nets. Their input delays are lifted here and come back with the constraints
# after stitching.
set unloaded_inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" &&
      ($net eq "NULL" || ![llength [$net getITerms]])} {
    lappend unloaded_inputs [$bterm getName]
  }
}
if {[llength $unloaded_inputs]} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [get_ports $unloaded_inputs]
  }
  utl::info FLW 73 "input delays lifted for global placement on [llength $unloaded_inputs] unloaded inputs"
}

set placement_args [list -density $place_density -pad_left 1 -pad_right 1]
if {$timing_driven} {
  lappend placement_args -timing_driven -timing_driven_net_weight_max $net_weight_max
}
global_placement {*}$placement_args

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/scripts/stitch.tcl
read_sdc_checked [sdc_file $flow_mode]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
source flow/scripts/ties.tcl

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------
source flow/scripts/reset_tree.tcl
build_reset_trees $reset_pin $reset_fanout $reset_cells $report_dir/5_place_reset_tree.txt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# buffer_ports skips inputs under case analysis, so those get theirs by
# insert_buffer.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach name $case_ports {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

estimate_parasitics -placement
check_constrained

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# repair_design leaves nets under case analysis alone, and scan_en drives
# every scan flop, so its tree is built with the case analysis lifted. The
# slew margin keeps the SRAM inputs (0.6 ns limit) clear after setup repair.
set case_values {}
foreach name $case_ports {
  set pin [sta::get_port_pin [get_ports $name]]
  dict set case_values $name [sta::pin_case_logic_value $pin]
  unset_case_analysis [get_ports $name]
}
repair_design -slew_margin 10 -cap_margin 10
dict for {name value} $case_values {
  set_case_analysis $value [get_ports $name]
}

if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set timing_report $report_dir/5_place_timing.txt
report_worst_slack -max -digits 3                                        > $timing_report
report_tns -max -digits 3                                               >> $timing_report
report_worst_slack -min -digits 3                                       >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators    >> $timing_report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 3       >> $timing_report
report_design_area                                                      >> $timing_report
report_checks -path_delay max -path_group asynchronous -group_path_count 3 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 3            >> $report_dir/5_place_reset_tree.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------
check_macros $macro_orients
check_supply {VDD VSS}
write_stage_db $build_dir/5_place.odb
