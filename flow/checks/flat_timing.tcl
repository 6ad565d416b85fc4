# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing across the hierarchy, one corner
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl

set mode        $::env(MODE)
set corner      $::env(CORNER)
set out_dir     $::env(FLAT_REPORTS)
file mkdir $out_dir

# sta has no utl namespace. These print the lines that OpenROAD prints, and
# an error ends the session with status 1.
if {[info commands ::utl::info] eq ""} {
  namespace eval ::utl {
    proc info {tool id message} {
      puts [format {[INFO %s-%04d] %s} $tool $id $message]
    }
    proc warn {tool id message} {
      puts [format {[WARNING %s-%04d] %s} $tool $id $message]
    }
    proc error {tool id message} {
      puts [format {[ERROR %s-%04d] %s} $tool $id $message]
      exit 1
    }
  }
}

# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------
set report   {}
set failures {}

proc line {{text ""}} {
  lappend ::report $text
}

proc miss {reason} {
  lappend ::failures $reason
}

proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc ns {seconds} {
  if {abs($seconds) > 1e-3} {
    return [expr {$seconds > 0 ? "INF" : "-INF"}]
  }
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Instance of a pin or a path point: the block instance it lies in, or top.
proc owner {name} {
  foreach instance $::block_instances {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc write_report {file lines} {
  set channel [open $file.partial w]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $file.partial $file
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set netlist     $::env(FLAT_NETLIST)
set spef        $::env(FLAT_SPEF)
set block_files [expr {[info exists ::env(FLAT_BLOCKS)] ? $::env(FLAT_BLOCKS) : ""}]
set sdc         [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : ""}]
set fault_sdc   [expr {[info exists ::env(FLAT_FAULT)] ? $::env(FLAT_FAULT) : ""}]

# Capture is timed here only, so the level's own list of modes does not
# hold it, and FLAT_SDC names its constraints.
if {$sdc eq "" && [dict exists $sdc_files $mode]} {
  set sdc [sdc_file $mode]
}
if {$sdc eq ""} {
  utl::error FLW 307 "no constraints for mode $mode: $level lists none and FLAT_SDC is not set"
}

if {[llength $block_files] != 3 * [llength $blocks]} {
  utl::error FLW 300 "FLAT_BLOCKS needs a netlist and a SPEF for each of: $blocks"
}
set inputs [list $netlist $spef $sdc]
foreach {block block_netlist block_spef} $block_files {
  if {$block ni $blocks} {
    utl::error FLW 301 "$block is not a hardened block of $level"
  }
  lappend inputs $block_netlist $block_spef
}
if {$fault_sdc ne ""} {
  lappend inputs $fault_sdc
}
foreach file $inputs {
  if {![file isfile $file]} {
    utl::error FLW 302 "missing input $file"
  }
}

line "Flat timing of $level, mode $mode, corner $corner"
line
line "Inputs read:"
foreach file $inputs {
  line "  $file"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Cells and SRAMs only. A hardened block is read as its netlist, never as its
# timing model.
foreach {name cell_view sram_view} $corner_views {
  if {$name ne $corner} continue
  read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
  foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$sram_view.lib
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
foreach {block block_netlist block_spef} $block_files {
  read_verilog $block_netlist
}
read_verilog $netlist
link_design $top_module

set block_instances {}
foreach {block block_netlist block_spef} $block_files {
  set found [get_cells -quiet -hierarchical -filter "ref_name == $block"]
  if {![llength $found]} {
    utl::error FLW 303 "$netlist holds no instance of $block"
  }
  foreach instance $found {
    lappend block_instances [get_full_name $instance]
    dict set block_of [get_full_name $instance] $block
  }
}
if {[info exists partition_count] && [llength $block_instances] != $partition_count} {
  utl::error FLW 304 "[llength $block_instances] block instances, the floorplan places $partition_count"
}
line
line "Block instances: [expr {[llength $block_instances] ? [join $block_instances {, }] : {none, one level}}]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The level's SPEF is read first. A block's SPEF read after it joins each
# port net to the level's side of that net; read before it, the level's
# SPEF would replace the block's side of every boundary net.
read_spef $spef
foreach instance $block_instances {
  set block [dict get $block_of $instance]
  read_spef -path $instance [lindex $block_files [expr {[lsearch -exact $block_files $block] + 2}]]
}

# A driver whose net has no load, such as an unused SRAM output, carries no
# parasitics. Any other unannotated driver fails.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set section {}
set floating 0
set unannotated {}
foreach text [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $text -> count partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {$section eq "whole" && [regexp {^ (\S+)$} $text -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    set loads 0
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
        incr loads [llength [get_ports -quiet -of_objects $net]]
      }
    }
    if {$loads} {
      lappend unannotated "$name (no parasitics)"
    } else {
      incr floating
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $text -> name]} {
    lappend unannotated "$name (partly annotated)"
  } elseif {![regexp {^\s*$|^  \S+$} $text]} {
    utl::error FLW 305 "unread line in the annotation report: $text"
  }
}
if {$section eq ""} {
  utl::error FLW 306 "no annotation summary from report_parasitic_annotation"
}
line
line "Parasitics: $floating drivers without load carry none"
foreach name [lrange $unannotated 0 19] {
  line "  unannotated $name"
}
if {[llength $unannotated]} {
  miss "[llength $unannotated] drivers unannotated"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# OpenSTA only warns when a name matches nothing and drops the constraint,
# so every warning while the constraints are read is a miss.
set ::clock_tree_built 1
set sdc_files [list $sdc]
if {$fault_sdc ne ""} {
  lappend sdc_files $fault_sdc
}
set warnings {}
foreach file $sdc_files {
  set log [capture {read_sdc $file}]
  foreach text [split $log \n] {
    if {[regexp {^(Warning|\[WARNING)} $text]} {
      lappend warnings $text
    }
  }
}
line
line "Constraints: [llength $warnings] warnings while reading"
foreach text $warnings {
  line "  $text"
}
if {[llength $warnings]} {
  miss "[llength $warnings] SDC warnings, each an object matched by nothing"
}

# check_setup must be silent, except on an input that set_max_delay alone
# bounds, which is how the reset pins are constrained.
proc bounded_input {name} {
  set ends [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {![$end is_path_delay]} {
      return 0
    }
  }
  return 1
}

set unconstrained 0
foreach flag {-no_clock -unconstrained_endpoints -no_output_delay -multiple_clock -loops -generated_clocks -no_input_delay} {
  set log [string trim [capture {check_setup -verbose $flag}]]
  if {$log eq ""} continue
  set names {}
  foreach text [split $log \n] {
    if {[regexp {^\s+(\S+)\s*$} $text -> name]} {
      lappend names $name
    }
  }
  if {$flag eq "-no_input_delay"} {
    set unbounded {}
    foreach name $names {
      if {![bounded_input $name]} {
        lappend unbounded $name
      }
    }
    set names $unbounded
    if {![llength $names]} continue
  }
  line "  check_setup $flag: [llength $names] objects"
  foreach name [lrange $names 0 19] {
    line "    $name"
  }
  incr unconstrained [expr {max(1, [llength $names])}]
}
if {$unconstrained} {
  miss "check_setup lists $unconstrained unconstrained or unclocked objects"
} else {
  line "  check_setup: every endpoint constrained"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Setup counts recovery and clock-gating setup, hold counts removal and
# clock-gating hold.
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled      1

line
line "Slack over every endpoint:"
line [format "  %-6s  %10s  %10s  %10s" check "WNS (ns)" "TNS (ns)" failing]
foreach {check side} {setup max hold min} {
  set worst   [sta::worst_slack_cmd $side]
  set total   [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  line [format "  %-6s  %10s  %10s  %10d" $check [ns $worst] [ns $total] $failing]
  if {$worst < 0} {
    miss "$check WNS [ns $worst] ns on $failing endpoints"
  }
  set summary($check) [list [ns $worst] [ns $total] $failing]
}

# ----------------------------------------------------------------------------
# Reset recovery and removal
# ----------------------------------------------------------------------------
# In the functional mode every flop's asynchronous reset is released by a
# synchronizer in its own domain, so recovery and removal are clocked checks
# on every reset pin, across the partition edge too. Only the synchronizers'
# own reset pins come straight from the die pins, with the SDC's bound in
# place of recovery and no removal. In capture test_mode bypasses the
# synchronizers, so every reset pin must be released from rst_core_n or
# rst_link_n and checked against the capture clock, the synchronizers' own
# pins included. A reset pin with no check, or any other pin without
# removal, fails. Shift holds both reset pins inactive.
proc reset_pins {} {
  return [get_pins -quiet -hierarchical */RESET_B]
}

# A reset pin tied inactive (a flop without a reset, or a lockup latch) has
# nothing to check.
proc is_tied {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# get_property gives user units (ns), the reports here take seconds.
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return {}
  }
  return [sta::time_ui_sta $slack]
}

line
set reset_ports  {rst_core_n rst_link_n}
set reset_worst  {}
if {$mode eq "shift"} {
  line "Reset recovery and removal: not measured, the shift constraints hold both reset pins inactive"
} else {
  set bypassed [expr {$mode eq "capture"}]
  set groups [dict create]
  set unchecked {}
  set port_released {}
  set checked {}
  set tied 0
  foreach pin [reset_pins] {
    set name [get_full_name $pin]
    set recovery [pin_slack $pin max]
    set removal  [pin_slack $pin min]
    if {$recovery eq {} && [is_tied $pin]} {
      incr tied
      continue
    }
    if {$recovery eq {}} {
      lappend unchecked $name
      continue
    }
    if {$removal eq {}} {
      set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
      if {!$bypassed && [llength $path] && [get_property [get_property $path startpoint] direction] eq "input"} {
        lappend port_released $name
      } else {
        lappend unchecked $name
      }
      continue
    }
    lappend checked $pin
    set group [owner $name]
    if {![dict exists $groups $group]} {
      dict set groups $group [dict create count 0 recovery {1e9 {}} removal {1e9 {}}]
    }
    set entry [dict get $groups $group]
    dict incr entry count
    if {$recovery < [lindex [dict get $entry recovery] 0]} {
      dict set entry recovery [list $recovery $name]
    }
    if {$removal < [lindex [dict get $entry removal] 0]} {
      dict set entry removal [list $removal $name]
    }
    dict set groups $group $entry
  }

  line "Reset recovery and removal, worst reset pin of each instance:"
  line [format "  %-8s  %6s  %9s  %9s  %s" instance pins recovery removal "startpoint -> worst recovery pin; worst removal pin"]
  if {![dict size $groups]} {
    miss "no reset pin with a clocked recovery and removal check"
  }
  set worst_recovery 1e9
  set worst_removal  1e9
  foreach group [lsort [dict keys $groups]] {
    set entry [dict get $groups $group]
    lassign [dict get $entry recovery] recovery recovery_pin
    lassign [dict get $entry removal] removal removal_pin
    set path [lindex [find_timing_paths -to [get_pins $recovery_pin] -path_delay max] 0]
    set start [get_full_name [get_property $path startpoint]]
    line [format "  %-8s  %6d  %9s  %9s  %s -> %s; %s" $group [dict get $entry count] \
      [ns $recovery] [ns $removal] $start $recovery_pin $removal_pin]
    if {$recovery < 0} {
      miss "reset recovery [ns $recovery] ns at $recovery_pin"
    }
    if {$removal < 0} {
      miss "reset removal [ns $removal] ns at $removal_pin"
    }
    set worst_recovery [expr {min($worst_recovery, $recovery)}]
    set worst_removal  [expr {min($worst_removal, $removal)}]
  }
  if {[dict size $groups]} {
    set reset_worst [list [ns $worst_recovery] [ns $worst_removal]]
  }
  line "  tied inactive: $tied"
  if {!$bypassed} {
    line "  released from a die pin, with the SDC's bound and no removal: [llength $port_released]"
    foreach name $port_released {
      line "    $name"
    }
  }

  # The worst recovery path of each checked pin names what releases it.
  if {$bypassed && [llength $checked]} {
    set released [dict create]
    foreach port $reset_ports {
      dict set released $port 0
    }
    set elsewhere {}
    set ends [find_timing_paths -to $checked -path_delay max -group_path_count [llength $checked] -endpoint_path_count 1]
    set reached [dict create]
    foreach end $ends {
      set name  [get_full_name [$end pin]]
      set start [get_full_name [get_property $end startpoint]]
      dict set reached $name 1
      if {[dict exists $released $start]} {
        dict incr released $start
      } else {
        lappend elsewhere "$name from $start"
      }
    }
    foreach pin $checked {
      if {![dict exists $reached [get_full_name $pin]]} {
        lappend elsewhere "[get_full_name $pin] from no path"
      }
    }

    # A second path from a synchronizer would hide behind a worse one from
    # the die pin.
    foreach end [find_timing_paths -from [all_registers] -to $checked -path_delay max \
        -group_path_count 20 -endpoint_path_count 1] {
      set text "[get_full_name [$end pin]] from [get_full_name [get_property $end startpoint]]"
      if {$text ni $elsewhere} {
        lappend elsewhere $text
      }
    }
    dict for {port count} $released {
      line "  released from the die pin $port: $count"
    }
    if {[llength $elsewhere]} {
      line "  released by another startpoint: [llength $elsewhere]"
      foreach text [lrange $elsewhere 0 19] {
        line "    $text"
      }
      miss "[llength $elsewhere] reset pins released by another startpoint than $reset_ports"
    }
  }
  if {[llength $unchecked]} {
    line "  without a clocked check: [llength $unchecked]"
    foreach name [lrange $unchecked 0 19] {
      line "    $name"
    }
    miss "[llength $unchecked] reset pins without recovery or removal"
  }
}

# ----------------------------------------------------------------------------
# Paths across block boundaries
# ----------------------------------------------------------------------------
# A clock pin among them adds no data path, since -through lists are ORed.
proc boundary_pins {instance direction} {
  return [get_pins -quiet $instance/* -filter "direction == $direction"]
}

line
if {![llength $block_instances]} {
  line "Paths across block boundaries: none, the level holds no block"
} else {
  line "Worst path into and out of each block instance:"
  line [format "  %-8s  %-4s  %-5s  %9s  %s" instance way check "slack" "startpoint -> endpoint"]
  set crossing_pins {}
  foreach instance $block_instances {
    foreach {way direction} {in input out output} {
      set pins [boundary_pins $instance $direction]
      lappend crossing_pins {*}$pins
      foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          line [format "  %-8s  %-4s  %-5s  %9s  %s" $instance $way $check - "no constrained path"]
          continue
        }
        set end   [lindex $ends 0]
        set start [get_full_name [get_property $end startpoint]]
        line [format "  %-8s  %-4s  %-5s  %9s  %s -> %s" $instance $way $check [ns [$end slack]] $start [get_full_name [$end pin]]]
      }
    }
  }

  # find_timing_paths keeps the worst paths of each path group, so they
  # are sorted again across the groups.
  foreach {check side} {setup max hold min} {
    line
    line "Ten worst $check paths across a boundary:"
    set ends [find_timing_paths -through $crossing_pins -path_delay $side -group_path_count 10 -endpoint_path_count 1]
    set ranked [lsort -real -index 0 [lmap end $ends {list [$end slack] $end}]]
    foreach entry [lrange $ranked 0 9] {
      set end   [lindex $entry 1]
      set start [get_full_name [get_property $end startpoint]]
      set stop  [get_full_name [$end pin]]
      line [format "  %9s  %-8s -> %-8s  %s -> %s" [ns [$end slack]] [owner $start] [owner $stop] $start $stop]
    }
    if {[llength $ranked]} {
      line
      sta::set_report_path_format full_clock_expanded
      foreach text [split [capture {sta::report_path_end [lindex $ranked 0 1]}] \n] {
        if {[string match Warning* $text]} continue
        line "  $text"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is measured in this session, in the functional mode only.
if {$mode eq "func"} {
  source flow/checks/clock_tree.tcl
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
line
lassign $summary(setup) setup_wns setup_tns setup_failing
lassign $summary(hold)  hold_wns  hold_tns  hold_failing
set reset_text ""
if {[llength $reset_worst]} {
  set reset_text [format " recovery %s removal %s" {*}$reset_worst]
}
line [format "summary %s %s setup %s %s %d hold %s %s %d%s" $mode $corner \
  $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $reset_text]
if {[llength $failures]} {
  line "FAIL flat timing $mode $corner: [join $failures {; }]"
} else {
  line "PASS flat timing $mode $corner"
}
write_report $out_dir/flat_timing_${mode}_$corner.txt $report
puts [lindex $report end]
