# ----------------------------------------------------------------------------
# block_clock.tcl : delay in front of hardened blocks' clock pins
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/clock.tcl
source flow/scripts/eco_route.tcl
source flow/checks/sdc.tcl
source flow/checks/supply.tcl
set_thread_count $::env(ROUTE_THREADS)

# The clock round's result, timed on the wires of the database before it.
# The clock moves leave the trunk where it was, so its arrivals still hold.
set target $::env(CLOCK_TARGET)
read_db $build_dir/$target.odb
read_libraries slow
set_dont_use $dont_use_cells
set_parasitic_estimates

set ::clock_tree_built 1
read_sdc_checked [sdc_file $flow_mode]
read_corner_spefs slow $build_dir/$::env(CLOCK_SPEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report {}

# ----------------------------------------------------------------------------
# Block insertion
# ----------------------------------------------------------------------------
# Delay of one delay buffer, from the chains that the tree's balance put in
set steps {}
foreach inst [$block getInsts] {
  if {![string match clock_delay* [$inst getName]]} continue
  set input [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  set output [get_property [get_pins [$inst getName]/X] arrival_max_rise]
  lappend steps [expr {$output - $input}]
}
if {![llength $steps]} {
  utl::error FLW 151 "no clock_delay buffer to measure a delay step on"
}
set delay_step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]

set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  utl::error FLW 152 "the database holds no clock_trunk rule"
}

set added 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_trunk_pad_([0-9]+)$} [$inst getName] -> number]} {
    set added [expr {max($added, $number)}]
  }
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
# A clock pin whose registers start before its port's window gets delay
# buffers in front of it on the trunk rule, to half a step inside the
# window, as long as its latest register stays inside too. The window is the
# one that the clock moves of this round derived. The view's latencies carry
# no derate, so the late derate is applied here.
start_eco_routing
set masters [instance_masters]
set touched_nets {}

set channel [open $report_dir/${target}_window.txt]
set windows [read $channel]
close $channel
lassign $eco_clock_derate early_derate late_derate

dict for {port window} $windows {
  if {![dict exists $eco_clock_skew $port]} continue
  lassign $window window_early window_late
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $blocks} continue
    set iterm [$inst findITerm $port]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue

    lassign [block_clock_range build/$master/views/${master}_slow.lib $port] min_latency max_latency
    set name "[$inst getName]/$port"
    set arrival [pin_arrival $name]
    set low [expr {$arrival + $late_derate * $min_latency}]
    set high [expr {$arrival + $late_derate * $max_latency}]
    set count 0
    if {$low < $window_early} {
      set count [expr {int(ceil(($window_early + $delay_step / 2.0 - $low) / $delay_step))}]
    }
    while {$count > 0 && $high + $count * $delay_step > $window_late - 0.03} {
      incr count -1
    }
    set line [format "block    %s at %.3f ns, registers %.3f to %.3f ns, %d delay buffers" \
      $name $arrival $low $high $count]
    lappend report $line
    utl::info FLW 153 $line
    if {!$count} continue

    lassign [pin_centre $iterm] x y
    for {set i 0} {$i < $count} {incr i} {
      set net [$iterm getNet]
      set index [incr added]
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cts_delay_buffer] clock_trunk_pad_$index]
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set output [odb::dbNet_create $block clock_trunk_pad_net_$index]
      $output setSigType CLOCK
      $output setNonDefaultRule $rule
      [$pad findITerm A] connect $net
      [$pad findITerm X] connect $output
      $iterm disconnect
      $iterm connect $output
      lappend touched_nets [$net getName] [$output getName]
    }
  }
}

set channel [open $report_dir/${target}_blocks.txt w]
puts $channel [join $report "\n"]
close $channel

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------
if {![llength $touched_nets]} {
  utl::info FLW 154 "no block pin delayed"
  exit
}

remove_fillers
set changed [legalize_changed $masters]
route_touched $changed [lsort -unique $touched_nets] $report_dir/${target}_blocks
check_supply {VDD VSS}
write_stage_db $build_dir/$target.odb
