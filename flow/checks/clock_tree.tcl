# ----------------------------------------------------------------------------
# clock_tree.tcl : insertion delay and skew across the hierarchy
# ----------------------------------------------------------------------------
# Sourced by flat_timing.tcl in its functional session, after the
# constraints, with every clock propagated.

set insertion_limit 5.1
set skew_limit      0.8

# Skew is held to a goal of 0.75 ns, which keeps 0.05 ns of the limit as
# margin.
set skew_goal       0.75

set clock_report   [list "Clock tree of $level across the hierarchy, mode $mode, corner $corner" ""]
set clock_failures {}

proc clock_line {{text ""}} {
  lappend ::clock_report $text
}

# The edge taken at a pin is the one that the clock's rising edge at its
# port becomes. It is the earlier of the two, because the other one comes
# half a period later.
proc pin_arrivals {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "INF" || $rise eq "-INF" || $fall eq "INF" || $fall eq "-INF"} {
    return {}
  }
  set edge [expr {$rise <= $fall ? "rise" : "fall"}]
  return [list [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]]
}

# ----------------------------------------------------------------------------
# Sinks of each domain
# ----------------------------------------------------------------------------
# Register and SRAM clock pins of the whole die. Clock gates are no sinks.
# An SRAM's BIST clock is tied off and carries no clock.
set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
if {![llength $clocks]} {
  utl::error FLW 320 "the $mode constraints define no clock"
}
set clock_summary {}
foreach clock $clocks {
  if {![get_property [get_clocks $clock] is_propagated]} {
    utl::error FLW 321 "$clock is not propagated, so its tree is not measured"
  }

  set sinks [all_registers -clock $clock -clock_pins]
  set groups {}
  set unclocked {}
  foreach pin $sinks {
    set name [get_full_name $pin]

    # A two-port SRAM is a register of both clocks, and each of its clock
    # pins counts only for the clock that reaches it.
    set pin_clocks [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]
    if {$clock ni $pin_clocks} continue
    set times [pin_arrivals $pin]
    if {![llength $times]} {
      lappend unclocked $name
      continue
    }
    lassign $times early late
    dict lappend groups [owner $name] [list $early $late $name]
  }
  if {![dict size $groups]} {
    utl::error FLW 322 "$clock reaches no register or SRAM clock pin"
  }
  foreach name $unclocked {
    if {![string match *BIST_CLK $name]} {
      lappend clock_failures "$name has no $clock arrival"
    }
  }

  # ----------------------------------------------------------------------------
  # Extremes and spread
  # ----------------------------------------------------------------------------
  set earliest {}
  set latest   {}
  set count    0
  clock_line "$clock: arrival spread by instance (ns)"
  clock_line [format "  %-8s  %6s  %8s  %8s  %6s  %s" group sinks earliest latest spread "earliest pin / latest pin"]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set pins [dict get $groups $group]
    set first [lindex [lsort -real -index 0 $pins] 0]
    set last  [lindex [lsort -real -index 1 $pins] end]
    clock_line [format "  %-8s  %6d  %8.3f  %8.3f  %6.3f  %s / %s" $group [llength $pins] \
      [lindex $first 0] [lindex $last 1] [expr {[lindex $last 1] - [lindex $first 0]}] [lindex $first 2] [lindex $last 2]]
    if {$earliest eq "" || [lindex $first 0] < [lindex $earliest 0]} {
      set earliest $first
    }
    if {$latest eq "" || [lindex $last 1] > [lindex $latest 1]} {
      set latest $last
    }
    incr count [llength $pins]
  }
  set insertion [lindex $latest 1]
  set skew      [expr {[lindex $latest 1] - [lindex $earliest 0]}]
  clock_line
  clock_line "$clock over $count sinks:"
  clock_line [format "  %-20s  %8.3f ns  %s" "earliest arrival" [lindex $earliest 0] [lindex $earliest 2]]
  clock_line [format "  %-20s  %8.3f ns  %s" "latest arrival" $insertion [lindex $latest 2]]
  clock_line [format "  %-20s  %8.3f ns  limit %.1f ns" "insertion delay" $insertion $insertion_limit]
  clock_line [format "  %-20s  %8.3f ns  limit %.1f ns, goal %.2f ns" "skew" $skew $skew_limit $skew_goal]
  clock_line
  if {$insertion > $insertion_limit} {
    lappend clock_failures [format "%s insertion delay %.3f ns over %.1f ns at %s" $clock $insertion $insertion_limit [lindex $latest 2]]
  }
  if {$skew > $skew_limit} {
    lappend clock_failures [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
  } elseif {$skew > $skew_goal} {
    lappend clock_failures [format "%s skew %.3f ns over the %.2f ns goal" $clock $skew $skew_goal]
  }
  lappend clock_summary [format "%s %.3f %.3f" $clock $insertion $skew]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
clock_line "summary $corner [join $clock_summary { }]"
if {[llength $clock_failures]} {
  clock_line "FAIL clock tree $corner: [join $clock_failures {; }]"
} else {
  clock_line "PASS clock tree $corner"
}
write_report $out_dir/clock_tree_$corner.txt $clock_report
puts [lindex $clock_report end]
