# ----------------------------------------------------------------------------
# clock.tcl : clock network steps and stage reports
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Nets of the ungated tree under a clock port, root first. The walk stops
# at clock gates, so every net returned carries the free-running clock.
proc free_tree_nets {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [loads [lindex $nets $i]] {
      set inst [$iterm getInst]
      if {![is_clock_buffer $inst]} continue
      set net [output_net $inst]
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc detach_macro_clock_pins {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set detached {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend detached $iterm
    }
  }
  foreach iterm $detached {
    $iterm disconnect
    utl::info FLW 81 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] off $port for the tree"
  }
  if {![llength $detached]} {
    utl::error FLW 82 "no macro clock pin on $port"
  }
  return $detached
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro pin joins the nearest leaf of the free-running tree that drives
# registers alone, if that leaf lies within reach (um) and has room under the
# fanout limit. With bands, the leaf must lie in the band that the pin faces,
# because the nearest leaf can be on the far side of the macro. Otherwise the
# pin gets a leaf of its own beside it, a twin of the nearest leaf's buffer on
# the same parent net, so that it keeps the leaves' depth. Taking the nearest
# leaf with room instead left the partition's macros on wires of up to 390 um,
# and none at all once the accumulate band shrank to 131 um.
proc attach_macro_clock_pins {port iterms fanout_limit reach {bands 0}} {
  set leaves {}
  foreach net [free_tree_nets $port] {
    set registers 0
    set buffers 0
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        incr buffers
      } elseif {![$inst isBlock] && [[$inst getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers && !$buffers} {
      lappend leaves $net
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 83 "the tree under $port has no leaf that drives registers"
  }

  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$bands} {
    set edges [lindex [band_edges] 1]
  }
  set added 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set nearest {}
    set roomy {}
    foreach net $leaves {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] dx dy
      if {$bands && [band_of $dy $edges] != [band_of [lindex [pin_point $iterm] 1] $edges]} continue
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $net]
      }
      if {[llength [loads $net]] >= $fanout_limit} continue
      if {$roomy eq {} || $distance < [lindex $roomy 0]} {
        set roomy [list $distance $net]
      }
    }
    if {$nearest eq {}} {
      utl::error FLW 84 "no leaf of $port lies in the band of [[$iterm getInst] getName]"
    }

    set net {}
    if {$roomy ne {} && [lindex $roomy 0] <= $reach * $units} {
      set net [lindex $roomy 1]
    } else {
      set twin   [[[lindex $nearest 1] getFirstOutput] getInst]
      set parent [[$twin findITerm A] getNet]
      if {$parent ne "NULL" && [llength [loads $parent]] < $fanout_limit} {
        set name clkbuf_macro_${port}_$added
        incr added
        set inst [odb::dbInst_create $block [$twin getMaster] $name]
        lassign [pin_point $iterm] px py
        $inst setLocation $px $py
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm A] connect $parent
        [$inst findITerm X] connect $net
        lappend leaves $net
        utl::info FLW 86 "$name on [$parent getName] for [[$iterm getInst] getName]"
      } elseif {$roomy ne {}} {
        set net [lindex $roomy 1]
      } else {
        utl::error FLW 87 "no leaf of $port has room for [[$iterm getInst] getName]"
      }
    }
    $iterm connect $net
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] dx dy
    utl::info FLW 85 [format "%s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$net getName] [expr {double(abs($dx - $x) + abs($dy - $y)) / $units}]]
  }
}

# The nets from a clock port down to the first net that branches, that one
# included.
proc trunk_nets {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set nets {}
  while {1} {
    lappend nets [$net getName]
    set loads [loads $net]
    if {[llength $loads] != 1 || ![is_clock_buffer [[lindex $loads 0] getInst]]} break
    set net [output_net [[lindex $loads 0] getInst]]
    if {$net eq "NULL" || [llength $nets] > 20} {
      utl::error FLW 86 "the trunk from $port does not branch"
    }
  }
  return $nets
}

proc routing_layer_names {span} {
  lassign $span bottom top
  set names {}
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $bottom} {
      set inside 1
    }
    if {$inside} {
      lappend names [$layer getName]
    }
    if {[$layer getName] eq $top} break
  }
  return $names
}

# ----------------------------------------------------------------------------
# Band spine
# ----------------------------------------------------------------------------
# Metal1 to Metal4 are blocked over the accumulator macros, so a tree built
# over the whole core crosses them many times, and every crossing costs a
# pair of channel repeaters. The spine gives each band a root buffer in the
# east channel, fed from one trunk buffer below the clock pin, and the tree
# builder then grows one tree inside each band. Returns the band root nets.
proc build_band_spine {port cell} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [band_edges] channel edges
  set core [$block getCoreArea]
  set net [[$block findBTerm $port] getNet]

  set bottoms [list [$core yMin]]
  set tops {}
  foreach edge $edges {
    lappend tops [lindex $edge 0]
    lappend bottoms [lindex $edge 1]
  }
  lappend tops [$core yMax]
  set x [expr {($channel + [$core xMax]) / 2.0 / $units}]

  # Sinks by band
  set sinks {}
  foreach iterm [loads $net] {
    lassign [pin_point $iterm] sink_x sink_y
    dict lappend sinks [band_of $sink_y $edges] $iterm
  }

  # Trunk buffer under the pin
  set box [[$block findBTerm $port] getBBox]
  set trunk_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set trunk_y [expr {[$core yMax] / double($units) - 10.0}]
  set master [[ord::get_db] findMaster $cell]
  set trunk [odb::dbInst_create $block $master clock_trunk]
  $trunk setLocation [expr {round($trunk_x * $units)}] [expr {round($trunk_y * $units)}]
  $trunk setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block clock_trunk_net]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $net
  [$trunk findITerm X] connect $trunk_net

  set roots {}
  set root_insts {}
  dict for {band iterms} $sinks {
    set y [expr {([lindex $bottoms $band] + [lindex $tops $band]) / 2.0 / $units}]
    set root [odb::dbInst_create $block $master clock_band_$band]
    $root setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block clock_band_${band}_net]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $trunk_net
    [$root findITerm X] connect $root_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $root_net
    }
    utl::info FLW 88 [format "band %d root at (%.1f, %.1f) with %d sinks" $band $x $y [llength $iterms]]
    lappend roots [$root_net getName]
    lappend root_insts $root
  }

  # The tree builder moves a root to its sinks' centre, which would put the
  # trunk's wires over the macros. The spine is legalized and held.
  detailed_placement
  foreach inst [concat [list $trunk] $root_insts] {
    $inst setPlacementStatus FIRM
  }
  return $roots
}

# The spine's buffers may move again once the tree is built.
proc release_spine {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_trunk* [$inst getName]] || [string match clock_band_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# ----------------------------------------------------------------------------
# Top trunk
# ----------------------------------------------------------------------------
# An H-tree from the clock pin to the partitions' clock pins: a buffer under
# the pin, a centre node on the trunk line in the strip above the
# partitions, one node for each half of the row and one buffer over each
# partition pin, so that every partition pin sees the same buffers and the
# same wire length. The trunk line runs below the keep-out. The top's own
# sinks get a band root beside the centre node. Every net from the pin to
# the partition pins is named clock_trunk_*. Returns the band root net.
proc trunk_buffer {name x y input master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

proc build_trunk_tree {port cell partition_pins trunk_height} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set net [[$block findBTerm $port] getNet]
  set box [[$block findBTerm $port] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set port_y [expr {[$box yMin] / double($units)}]


  # Partition pins, west to east
  set pins {}
  set pin_y 0
  foreach iterm $partition_pins {
    lassign [pin_centre $iterm] x y
    lappend pins [list $x $iterm]
    set pin_y [expr {max($pin_y, $y)}]
  }
  set pins [lsort -integer -index 0 $pins]
  set line_y [expr {$pin_y / double($units) + $trunk_height}]

  set root_net [trunk_buffer clock_trunk_root $port_x [expr {$port_y - 10.0}] $net $master]
  set centre_net [trunk_buffer clock_trunk_centre $port_x $line_y $root_net $master]
  set half [expr {[llength $pins] / 2}]
  foreach side {west east} group [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    set total 0.0
    foreach pin $group {
      set total [expr {$total + [lindex $pin 0]}]
    }
    set node_x [expr {$total / [llength $group] / $units}]
    set node_net [trunk_buffer clock_trunk_$side $node_x $line_y $centre_net $master]
    foreach pin $group {
      lassign $pin x iterm
      set name [[$iterm getInst] getName]
      set leaf_net [trunk_buffer clock_trunk_$name [expr {double($x) / $units}] \
        [expr {$pin_y / double($units) + 5.0}] $node_net $master]
      $iterm connect $leaf_net
      utl::info FLW 76 [format "%s/%s on the trunk from (%.1f, %.1f)" $name \
        [[$iterm getMTerm] getName] $node_x $line_y]
    }
  }

  set band_net [trunk_buffer clock_band_0 $port_x [expr {$line_y + 10.0}] $centre_net $master]
  set moved 0
  foreach iterm [loads $net] {
    if {[[$iterm getInst] getName] eq "clock_trunk_root"} continue
    $iterm disconnect
    $iterm connect $band_net
    incr moved
  }
  utl::info FLW 75 "$moved sinks of $port on the strip's root"

  # Held in place through the tree builder, as in a partition's spine.
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match clock_trunk* [$inst getName]] || [$inst getName] eq "clock_band_0"} {
      $inst setPlacementStatus FIRM
    }
  }
  return [list [$band_net getName]]
}

# The nets that carry the trunk rule: the H-tree's own nets where there is
# one, else the nets from the port to the first branch.
proc rule_nets {port} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_trunk_* [$net getName]]} {
      lappend names [$net getName]
    }
  }
  if {[llength $names]} {
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    return [concat [list [$port_net getName]] $names]
  }
  return [trunk_nets $port]
}

# The mean clock insertion of a hardened block, from its Liberty view's
# clock tree path arcs on the clock pin.
proc block_clock_latency {lib_file pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    utl::error FLW 74 "no pin $pin in $lib_file"
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
      utl::error FLW 74 "no $type arc on $pin in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# Nets driven by clock gates below a clock port.
proc gated_nets {port} {
  set found {}
  foreach net [free_tree_nets $port] {
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst]} {
        lappend found [[output_net $inst] getName]
      }
    }
  }
  return $found
}

# A block's registers arrive at its clock pin's arrival plus its own
# insertion, from the earliest to the latest sink of its slow view.
proc block_clock_range {lib_file pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    utl::error FLW 150 "no pin $pin in $lib_file"
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
      utl::error FLW 150 "no $type arc on $pin in $lib_file"
    }
    lappend values $value
  }
  return $values
}


# ----------------------------------------------------------------------------
# Group balance
# ----------------------------------------------------------------------------
# The tree builder balances each listed net on its own, so the bands and the
# gated branches come out with different insertion delays. A group is the
# set of sinks below one band root or one clock gate, and a gate's group
# belongs to the band that the gate sits in.
proc clock_groups {port} {
  set block [ord::get_db_block]
  set groups [dict create]
  set root [[$block findBTerm $port] getNet]
  set pending [list [list $root {} {}]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net group band
    set pending [lrange $pending 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[string match clock_band_* [$inst getName]]} {
        dict set groups $pin [dict create band $pin sinks {} nets {}]
        lappend pending [list [output_net $inst] $pin $pin]
      } elseif {[is_clock_gate $inst]} {
        dict set groups $pin [dict create band $band sinks {} nets {}]
        lappend pending [list [output_net $inst] $pin $band]
      } elseif {[is_clock_buffer $inst]} {
        if {$group ne {}} {
          dict with groups $group {
            lappend nets [output_net $inst]
          }
        }
        lappend pending [list [output_net $inst] $group $band]
      } elseif {$group ne {} && ([$inst isBlock] || [[$inst getMaster] isSequential])} {
        dict with groups $group {
          lappend sinks $pin
        }
      }
    }
  }
  return $groups
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# A gated branch adds the gate and its own tree to the path, so each gate is
# moved up its band's tree to the net whose arrival, with the branch's own
# delay added, comes nearest to the band's registers without passing them.
proc raise_clock_gates {port fanout_limit} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set groups [clock_groups $port]
  set moved 0
  dict for {root group} $groups {
    set band [dict get $group band]
    if {$root eq $band || ![llength [dict get $group sinks]]} continue
    set target [mean_arrival [dict get $groups $band sinks]]
    set branch [expr {[mean_arrival [dict get $group sinks]] - [pin_arrival $root]}]
    set wanted [expr {$target - $branch}]

    lassign [split $root /] name pin
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [pin_centre $iterm] x y
    set best {}
    foreach net [concat [list [[[$block findInst [lindex [split $band /] 0]] findITerm X] getNet]] \
                        [dict get $groups $band nets]] {
      if {[llength [loads $net]] >= $fanout_limit} continue
      set driver [$net getFirstOutput]
      set arrival [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {$arrival > $wanted} continue
      lassign [[$driver getInst] getLocation] dx dy
      set cost [expr {($wanted - $arrival) * 1e6 + abs($dx - $x) + abs($dy - $y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival]
      }
    }
    if {$best eq {}} continue
    lassign $best cost net arrival
    if {$net eq [$iterm getNet]} continue
    $iterm disconnect
    $iterm connect $net
    incr moved
    utl::info FLW 78 [format "%s on %s, wanted %.3f ns, net at %.3f ns" $root [$net getName] $wanted $arrival]
  }
  utl::info FLW 77 "$moved clock gates moved up their band's tree"
}

# Each round adds one buffer ahead of the root of every gated group that is
# early against its band's registers by more than the tolerance, and of every
# band that is early against the latest band.
# Hardened blocks count with their clock pin's arrival and their own mean
# insertion (block_latency, pin to latency).
set ::block_latency [dict create]

proc balance_clock_groups {port cell tolerance rounds} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set groups [clock_groups $port]
    set means {}
    dict for {root group} $groups {
      if {[llength [dict get $group sinks]]} {
        dict set means $root [mean_arrival [dict get $group sinks]]
      }
    }
    set latest_band {}
    dict for {root group} $groups {
      if {$root eq [dict get $group band] && [dict exists $means $root]} {
        lappend latest_band [dict get $means $root]
      }
    }
    set latest_band [tcl::mathfunc::max {*}$latest_band]
    dict for {pin latency} $::block_latency {
      set latest_band [expr {max($latest_band, [pin_arrival $pin] + $latency)}]
    }

    set early {}
    dict for {root mean} $means {
      set band [dict get $groups $root band]
      set target [expr {$root eq $band ? $latest_band : [dict get $means $band]}]
      if {$target - $mean > $tolerance} {
        lappend early $root
      }
    }
    set block_early {}
    dict for {pin latency} $::block_latency {
      if {$latest_band - [pin_arrival $pin] - $latency > $tolerance} {
        lappend block_early $pin
      }
    }
    utl::info FLW 89 [format "balance round %d: latest group %.3f ns, group means %.3f to %.3f ns, %d groups and %d blocks early" \
      $round $latest_band [tcl::mathfunc::min {*}[dict values $means]] \
      [tcl::mathfunc::max {*}[dict values $means]] [llength $early] [llength $block_early]]
    if {![llength $early] && ![llength $block_early]} break

    # A group far behind gets a chain of buffers in one round, at an assumed
    # 0.2 ns a buffer, which is more than one buffer's delay here.
    foreach root [concat $early $block_early] {
      lassign [split $root /] name pin
      set inst [$block findInst $name]
      if {[dict exists $::block_latency $root]} {
        set gap [expr {$latest_band - [pin_arrival $root] - [dict get $::block_latency $root]}]
        set net_name clock_trunk_delay
      } else {
        set band [dict get $groups $root band]
        set target [expr {$root eq $band ? $latest_band : [dict get $means $band]}]
        set gap [expr {$target - [dict get $means $root]}]
        set net_name clock_delay_net
      }
      lassign [pin_centre [$inst findITerm $pin]] x y
      for {set count 0} {$count < max(1, int($gap / 0.2))} {incr count} {
        set net [[$inst findITerm $pin] getNet]
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [get_pins $root] \
          -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name clock_delay -net_name $net_name
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Worst slack, total negative slack and failing endpoints of one corner.
proc corner_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set worst {}
  set total 0.0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set total [expr {$total + $slack}]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
      utl::error FLW 87 "no $side path at corner $corner"
    }
    foreach path $paths {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [list $worst $total [llength $paths]]
}

proc report_stage_timing {file} {
  set channel [open $file w]
  puts $channel [format "%-6s %-6s %10s %10s %10s" corner check worst total failing]
  foreach corner {slow fast} {
    foreach side {max min} {
      lassign [corner_slack $corner $side] worst total count
      if {$worst >= 0} {
        set count 0
      }
      set line [format "%-6s %-6s %10.3f %10.3f %10d" $corner [dict get {max setup min hold} $side] \
        $worst $total $count]
      puts $channel $line
      puts $line
    }
  }
  close $channel

  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -group_path_count 3 \
        -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded \
        -digits 3 >> $file
    }
  }
  report_design_area >> $file
  report_design_area
}

proc report_clock_tree {port file} {
  set buffers 0
  set nets [free_tree_nets $port]
  report_clock_skew -setup -digits 3 > $file
  report_clock_skew -hold -digits 3 >> $file
  report_clock_latency -digits 3 >> $file
  set channel [open $file a]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr buffers
    }
  }
  puts $channel "clock buffers: $buffers"
  puts $channel "nets of the free-running tree: [llength $nets]"
  foreach net $nets {
    set fanout [llength [loads $net]]
    if {$fanout > $::cts_leaf_size} {
      puts $channel "fanout $fanout on [$net getName]"
    }
  }
  close $channel
}
