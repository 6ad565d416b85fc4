# ----------------------------------------------------------------------------
# unit_area.tcl : top standard-cell area by unit
# ----------------------------------------------------------------------------
# Usage: AREA_DB=build/cunene_pca/5_place.odb [AREA_REPORT=file] openroad unit_area.tcl
#
# Flops, clock gates and named cells go to the unit that their name gives.
# The mapper's own cells carry no hierarchy in their names, so each is given
# to the units of the sequential cells, macro pins and ports that it drives,
# through other unnamed cells and repair buffers, and its area is split
# evenly over those units.

proc fail {text} {
  puts "AREA FAIL: $text"
  exit 1
}

foreach name {AREA_DB} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(AREA_DB)]} {
  fail "no database $::env(AREA_DB)"
}

read_db $::env(AREA_DB)
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Unit of a name
# ----------------------------------------------------------------------------
# Registers that drive a wire of the top level are named after that wire, so
# the list below follows the port connections in the top's RTL. The first
# pattern that matches wins.
set name_units {
  {^u_merge\.g_queue\[}                          {merge queues}
  {^u_merge\.g_row\[}                            {merge row store}
  {^u_merge\.(g_file\[|entry\[)}                  {merge result store}
  {^u_merge\.}                                   {merge, rest}
  {^(push_data|push_reg)}                        {merge, rest}
  {^u_parser\.}                                  {parser}
  {^(cfg_addr|packet_error|thr_write|tick_scale)} {parser}
  {^u_tick_gen\.}                                {tick generator}
  {^(tick_|thr_busy)}                            {tick generator}
  {^u_event_fifo\.}                              {event FIFO logic}
  {^dropped}                                     {event FIFO logic}
  {^u_link_rx\.}                                 {inbound link}
  {^(beat_|link_rx_)}                            {inbound link}
  {^u_link_tx\.}                                 {outbound link}
  {^link_tx_}                                    {outbound link}
  {^u_port[0-9]\.}                               {partition ports}
  {^(chan[0-9]_|line_|sts)}                      {partition ports}
  {^u_(core|link)_reset\.}                       {reset synchronizers}
}

# Cells that the flow adds
set added_units {
  {^(clkbuf|clkload|clk_|cts|clock_|delay_clock|pad_clock)} {clock tree}
  {^(place|fanout|load_slew|wire|input|output|rebuffer|split|hold|repair|eco_|slew_|gate_|max_)} {repair buffers}
  {_buffer[0-9]*$}                                  {repair buffers}
  {^reset_[0-9]+_}                                  {reset trees}
}

proc match_unit {name table} {
  set name [string map {\\ ""} $name]
  foreach {pattern unit} $table {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Classify every instance
# ----------------------------------------------------------------------------
set area        [dict create]
set cells       [dict create]
set flops       [dict create]
set macro_area  0.0
set unnamed     {}
array set inst_unit {}

proc add {unit cell_area {count 1}} {
  dict incr ::cells $unit $count
  if {![dict exists $::area $unit]} {
    dict set ::area $unit 0.0
  }
  dict set ::area $unit [expr {[dict get $::area $unit] + $cell_area}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units_per_um / $units_per_um}]

  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    set inst_unit($name) "block"
    continue
  }
  set master_name [$master getName]
  if {[string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name]} {
    set inst_unit($name) "fill"
    continue
  }
  if {[string match sg13g2_tie* $master_name]} {
    add {tie cells} $cell_area
    set inst_unit($name) {tie cells}
    continue
  }
  if {[string match sg13g2_antenna* $master_name]} {
    add {antenna diodes} $cell_area
    set inst_unit($name) {antenna diodes}
    continue
  }

  set unit [match_unit $name $name_units]
  if {$unit ne ""} {
    add $unit $cell_area
    set inst_unit($name) $unit
    if {[string match sg13g2_*df* $master_name]} {
      dict incr flops $unit
    }
    continue
  }
  set unit [match_unit $name $added_units]
  if {$unit ne ""} {
    add $unit $cell_area
    set inst_unit($name) "transparent"
    continue
  }
  if {![regexp {^_[0-9]+_$} $name]} {
    fail "no unit for instance $name ($master_name)"
  }
  set inst_unit($name) "unnamed"
  lappend unnamed [list $inst $cell_area]
}

# ----------------------------------------------------------------------------
# Units that an unnamed cell drives
# ----------------------------------------------------------------------------
array set reached {}

proc output_units {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set found [concat $found [load_units [$load getInst]]]
    }
    foreach bterm [$net getBTerms] {
      set unit [match_unit [$bterm getName] $::name_units]
      if {$unit eq ""} {
        set unit "ports, other"
      }
      lappend found $unit
    }
  }
  return [lsort -unique $found]
}

proc load_units {inst} {
  set name [$inst getName]
  set kind $::inst_unit($name)
  if {$kind eq "block"} {
    return [list "partition ports"]
  }
  if {$kind ni {unnamed transparent}} {
    if {[[$inst getMaster] isBlock] == 0 && [match_unit $name $::name_units] eq ""} {
      return {}
    }
    return [list $kind]
  }
  if {[info exists ::reached($name)]} {
    return $::reached($name)
  }
  set ::reached($name) {}
  set found [output_units $inst]
  set ::reached($name) $found
  return $found
}

# SRAM macros are named by their wrappers, so their pins give the unit.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match u_chan* [$inst getName]]} {
    set inst_unit([$inst getName]) [match_unit [$inst getName] $name_units]
  }
}

set split_cells 0
foreach entry $unnamed {
  lassign $entry inst cell_area
  set units [load_units $inst]
  if {[llength $units] == 0} {
    set units [list "drives nothing"]
  }
  if {[llength $units] > 1} {
    incr split_cells
  }
  set share [expr {$cell_area / [llength $units]}]
  foreach unit $units {
    add $unit $share 0
  }
  dict incr cells [lindex $units 0]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set total 0.0
dict for {unit value} $area {
  set total [expr {$total + $value}]
}
if {$total <= 0.0} {
  fail "no standard cells in $::env(AREA_DB)"
}

set order {
  {merge queues} {merge row store} {merge result store} {merge, rest} {parser} {tick generator}
  {event FIFO logic} {inbound link} {outbound link} {partition ports}
  {reset synchronizers} {clock tree} {reset trees} {repair buffers} {tie cells} {antenna diodes}
  {ports, other} {drives nothing}
}
foreach unit [dict keys $area] {
  if {$unit ni $order} {
    fail "unit $unit is not in the report order"
  }
}

set lines {}
lappend lines "Standard-cell area of [$block getName] by unit, from $::env(AREA_DB)"
lappend lines ""
lappend lines [format "  %-22s %8s %8s %12s %7s" unit cells flops "area (um2)" share]
foreach unit $order {
  if {![dict exists $area $unit]} continue
  set count [expr {[dict exists $cells $unit] ? [dict get $cells $unit] : 0}]
  set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  set value [dict get $area $unit]
  lappend lines [format "  %-22s %8d %8d %12.1f %6.1f%%" $unit $count $flop_count $value [expr {100.0 * $value / $total}]]
}
set cell_total 0
dict for {unit count} $cells {
  incr cell_total $count
}
set flop_total 0
dict for {unit count} $flops {
  incr flop_total $count
}
lappend lines [format "  %-22s %8d %8d %12.1f %6.1f%%" total $cell_total $flop_total $total 100.0]
lappend lines ""
lappend lines [format "Unnamed cells: %d, of which %d split over more than one unit" [llength $unnamed] $split_cells]
lappend lines [format "SRAMs and partitions (not counted): %.1f um2" $macro_area]
lappend lines [format "summary standard_cell_area %.1f" $total]

foreach line $lines {
  puts $line
}
if {[info exists ::env(AREA_REPORT)]} {
  file mkdir [file dirname $::env(AREA_REPORT)]
  set handle [open $::env(AREA_REPORT) w]
  puts $handle [join $lines "\n"]
  close $handle
}
