# ----------------------------------------------------------------------------
# eco_route.tcl : legalizing and routing after an ECO
# ----------------------------------------------------------------------------

# Global routing follows every edit from here on. Where the level names
# layers for the clock nets that an ECO routes again, they keep to those
# layers, with the main route's adjustments.
proc routing_layers {} {
  lassign $::route_layers bottom_layer top_layer
  if {[info exists ::eco_clock_layers]} {
    set_routing_layers -signal $bottom_layer-$top_layer -clock [join $::eco_clock_layers -]
  } else {
    set_routing_layers -signal $bottom_layer-$top_layer
  }
}

proc start_eco_routing {} {
  if {[info exists ::eco_clock_layers]} {
    routing_layers
    foreach {layer adjustment} $::route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -start_incremental
}

# Masters of every instance before the edits.
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that exist now and keep their master are held while the new and
# resized ones are legalized, so that the rest of the routing stands.
proc legalize_changed {masters} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }

  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  return $changed
}

# The nets of the changed cells and the named nets lose their wires and are
# routed again, with antenna repair and fill. The trunk nets are always
# routed again whole: left in place, the router ripped up a stretch of the
# partition's trunk near other repairs and left it open.
proc route_touched {changed nets report_stem} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }

  set trunks [rule_nets [lindex $::clock_ports 0]]
  foreach port [lrange $::clock_ports 1 end] {
    lappend trunks {*}[trunk_nets $port]
  }
  foreach name [concat $nets $trunks] {
    if {$name in $touched} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 112 "[llength $touched] nets routed again, [llength $trunks] of them trunk nets"
  global_route -end_incremental -congestion_report_file ${report_stem}_congestion.rpt

  routing_layers
  set route_args [list -output_drc ${report_stem}_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  for {set round 1} {$round <= $::antenna_rounds && [check_antennas]} {incr round} {
    utl::info FLW 113 "antenna round $round"
    repair_antennas $::antenna_cell -iterations 5 -ratio_margin $::antenna_margin
    detailed_placement
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
  }

  filler_placement $::fill_cells
  check_placement -verbose
  global_connect
  return $touched
}
