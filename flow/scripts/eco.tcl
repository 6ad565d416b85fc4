# ----------------------------------------------------------------------------
# eco.tcl : timing and slew repair on the routed database
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/clock.tcl
source flow/scripts/diodes.tcl
source flow/scripts/eco_route.tcl
source flow/checks/sdc.tcl
source flow/checks/supply.tcl
set_thread_count $::env(ROUTE_THREADS)

# A round reads the database and parasitics that the Makefile names and
# writes its own database, reports and parasitics under its stem.
set stem $::env(ECO_STEM)
read_db $build_dir/$::env(ECO_SOURCE).odb
read_libraries {slow fast}
set_dont_use $dont_use_cells
set_parasitic_estimates

set ::clock_tree_built 1
read_sdc_checked [sdc_file $flow_mode]
read_corner_spefs {slow fast} $build_dir/$::env(ECO_SPEF)

proc eco_summary {label} {
  set figures {}
  foreach corner {slow fast} {
    foreach side {max min} {
      lappend figures [lindex [corner_slack $corner $side] 0]
    }
  }
  lassign $figures setup_slow hold_slow setup_fast hold_fast
  set line [format "%s: setup %.3f at slow, %.3f at fast; hold %.3f at slow, %.3f at fast (ns)" \
    $label $setup_slow $setup_fast $hold_slow $hold_fast]
  utl::info FLW 110 $line
  return $line
}

set block [ord::get_db_block]
set before [eco_summary "routed"]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set masters [instance_masters]

remove_fillers
start_eco_routing
set_max_transition $max_data_slew [current_design]
# repair_design judges new nets by placement estimates, which miss the
# detours of routed wires: here it put buf_1 fan-out drivers on 0.13 pF of
# routed wire (1.13 ns at an SRAM input). So the ECO resizes instead. The
# driver of every net over a slew limit on the extracted wires takes the
# strongest cell of its kind, up to drive 8. The clock network is left
# alone: a balance buffer resized on the partition's trunk had the router
# route the trunk again and leave it open.
set slew_report $report_dir/${stem}_slew.txt
report_check_types -max_slew -violators > $slew_report
set channel [open $slew_report]
set resized 0
set resized_insts {}
set unsized {}
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name limit]} continue
  set pin [get_pins $pin_name]
  set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$db_net getSigType] eq "CLOCK"} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq ""} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[string match clock_* [$inst getName]] || [string match clk* [$inst getName]]} continue
  if {[$inst getName] in $resized_insts} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_([0-9]+)$} $master -> family drive]} continue
  set best $master
  foreach size {2 4 8} {
    if {$size > $drive && [[ord::get_db] findMaster ${family}_$size] ne "NULL"} {
      set best ${family}_$size
    }
  }
  if {$best ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $best]
    lappend resized_insts [$inst getName]
    incr resized
  } elseif {[get_property $pin direction] eq "input"} {
    lappend unsized [list $pin_name $limit]
  }
}
close $channel
utl::info FLW 116 "$resized drivers of nets over a slew limit resized"

# A driver with no stronger twin (a hold delay cell, an a22oi_1) gets a
# buffer beside the load, which takes the slow edge off the pin. Where only
# the flow's own slew bar is crossed and the load has under 0.3 ns of setup
# slack, the buffer would cost more than the edge does, so the pin keeps it:
# on the top's merge paths such buffers took back 0.08 ns of setup.
set units [$block getDbUnitsPerMicron]
set kept 0
foreach entry $unsized {
  lassign $entry pin_name limit
  set pin [get_pins $pin_name]
  if {$limit >= $max_data_slew && [get_property $pin slack_max] < 0.3} {
    incr kept
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set net [get_full_name [get_nets -of_objects $pin]]
  insert_buffer -buffer_cell $slew_buffer -net $net -load_pins $pin \
    -location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]] \
    -buffer_name slew_buffer -net_name slew_buffer_net
}
utl::info FLW 117 "[expr {[llength $unsized] - $kept}] buffers after hold delay cells, $kept slow edges kept on critical paths"

# An SRAM output over its share of the pin's capacitance limit gets a
# buffer at the pin, which then drives the routed wire.
set macro_buffers 0
if {[info exists eco_macro_output_cap]} {
  set scene [sta::find_scene slow]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macros} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      set capacitance [[get_nets [$net getName]] capacitance $scene max]
      if {$capacitance <= $eco_macro_output_cap * 1e-12} continue
      set box [$iterm getBBox]
      insert_buffer -buffer_cell $slew_buffer -net [$net getName] \
        -location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]] \
        -buffer_name macro_buffer -net_name macro_buffer_net
      incr macro_buffers
      utl::info FLW 118 [format "%s/%s drives %.1f fF" [$inst getName] [[$iterm getMTerm] getName] [expr {$capacitance * 1e15}]]
    }
  }
}
utl::info FLW 119 "$macro_buffers SRAM outputs buffered"

repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $hold_buffer_percent

# A buffer that the repair put between a pin and its diode leaves the pin
# without one.
set diodes [place_input_diodes [string map {6_4_ {}} $stem]_diode]

set changed [legalize_changed $masters]
report_diode_moves $diodes
utl::info FLW 111 "[llength $changed] new or resized cells"
set touched [route_touched $changed {} $report_dir/$stem]
check_antennas -report_file $report_dir/${stem}_antennas.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set markers [drt::detailed_route_num_drvs]
set antennas [ant::antenna_violation_count]
utl::info FLW 114 "router markers $markers, antenna violations $antennas"
if {![grt::have_detailed_routes]} {
  utl::error FLW 115 "the design has no detailed routes"
}

check_supply {VDD VSS}
write_stage_db $build_dir/$stem.odb

set after_dir $build_dir/[string map {6_4_ {}} $stem]_after
write_corner_spefs {slow fast} $after_dir
read_corner_spefs {slow fast} $after_dir
set after [eco_summary "after the ECO"]
set channel [open $report_dir/$stem.txt w]
puts $channel $before
puts $channel $after
puts $channel "[llength $changed] new or resized cells, [llength $touched] nets routed again"
puts $channel "router markers $markers, antenna violations $antennas"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/$stem.txt
