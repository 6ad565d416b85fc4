# ----------------------------------------------------------------------------
# views.tcl : abstract and timing model for the level above
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
source flow/scripts/parasitics.tcl
set_thread_count $threads

set view     $::env(VIEW)
set source   $::env(VIEW_SOURCE)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $build_dir/$source.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef.partial
  file rename -force $view_dir/$top_module.lef.partial $view_dir/$top_module.lef
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# One corner a session, since a session with several gives every view the
# slow corner's clock-to-output.
read_libraries $view
if {[grt::have_detailed_routes]} {
  write_corner_spefs [list $view] $build_dir/views_$view
  read_corner_spefs [list $view] $build_dir/views_$view
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
}

# Every stage after placement holds the clock tree, and the port budgets
# then count from the registers' mean arrival.
set ::clock_tree_built [expr {$source ne "5_place"}]

# write_timing_model counts a port's driving cell into every arc, so the
# constraints are read with set_driving_cell turned into a no-op.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
source flow/checks/sdc.tcl
read_sdc_checked [sdc_file $flow_mode]

set lib_file $view_dir/${top_module}_$view.lib
write_timing_model -library_name ${top_module}_$view -cell_name $top_module $lib_file.partial

# ----------------------------------------------------------------------------
# Clock tree arcs
# ----------------------------------------------------------------------------
# write_timing_model takes the arrival at a hardened block's clock pin for a
# clock tree arc and leaves out the block's own tree, whenever that pin is the
# earliest or latest sink. The arcs of a level with blocks are therefore
# rewritten from the full latency that report_clock_latency gives, without
# derates, as the model itself is written.
proc clock_latencies {} {
  unset_timing_derate
  set text [sta::redirect_string_begin; report_clock_latency -include_internal_latency -digits 5; sta::redirect_string_end]
  set latencies {}
  set clock {}
  set edge {}
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set edge {}
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source sink]} {
      if {$source ne $sink} {
        utl::error FLW 102 "$clock reaches a sink inverted ($line), which the clock tree arcs cannot hold"
      }
      set edge $source
    } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
      dict set latencies $clock min $edge $early
      dict set latencies $clock max $edge $late
    }
  }
  return $latencies
}

proc rewrite_clock_arcs {file latencies} {
  set channel [open $file r]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set pin  {}
  set side {}
  set edge {}
  set count 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set side {}
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      set side [expr {[regexp {^(min|max)_clock_tree_path$} $type -> found] ? $found : ""}]
    } elseif {$side ne "" && [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
    } elseif {$side ne "" && $edge ne "" && [regexp {^(\s*values\(")[^"]+("\);)$} $line -> head tail]} {
      if {![dict exists $latencies $pin $side $edge]} {
        utl::error FLW 103 "$file: no measured $side $edge latency of $pin"
      }
      set line "$head[dict get $latencies $pin $side $edge]$tail"
      set edge {}
      incr count
    }
    lappend result $line
  }
  set channel [open $file w]
  puts $channel [join $result \n]
  close $channel
  return $count
}

if {[llength $blocks]} {
  set arcs [rewrite_clock_arcs $lib_file.partial [clock_latencies]]
  if {$arcs == 0} {
    utl::error FLW 105 "$lib_file.partial holds no clock tree arc"
  }
  utl::info FLW 104 "$arcs clock tree arc values rewritten with the blocks' own trees"
}
file rename -force $lib_file.partial $lib_file
