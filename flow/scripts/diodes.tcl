# ----------------------------------------------------------------------------
# diodes.tcl : antenna diodes at block pins and ports
# ----------------------------------------------------------------------------
# The router's antenna check cannot see the gates and wire inside a hardened
# block. An SRAM's own wire takes up to 41% of the limit, and a partition's
# abstract carries no antenna figures at all, so a net that the check passes
# can break the rule in the GDS. A level's own input ports are the same case
# one level up. Each such pin therefore gets a diode of its own beside it,
# whatever the route is, rather than a repair of the nets that one route
# happens to break:
#   - every input of an SRAM or a partition,
#   - every gate that an SRAM or partition output drives,
#   - every gate that an input port drives.
# The diode beside an input port itself belongs to the level that places
# this one, as the top's diodes beside the partition inputs do.
# A tied block input gets a tie cell of its own beside it instead, since
# the tie's output is a diffusion joined on Metal1: a tie shared by several
# pins can join some of them only through a higher layer. A diode is a
# load with a fanout of 1, so a block input on a net already at the Liberty fanout limit is given a buffer of
# its own first, and a gate on such a net keeps what it has, and is named.
# A net that a legalized diode has left counts as served while it holds as
# many diodes as it has pins to serve, so that a later call adds diodes only
# where a new buffer split the net.

set diode_reach      15.0
set diode_max_fanout 8
set diode_buffer     sg13g2_buf_2

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::antenna_cell}]
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc net_fanout {net} {
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr fanout
    }
  }
  return $fanout
}

proc net_diodes {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

# A diode already on the net within reach of the point serves it.
proc diode_near {net point reach} {
  lassign $point x y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst]} continue
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

# Pins and ports that need a diode: the net and the point beside it.
proc diode_sites {} {
  set block [ord::get_db_block]
  set sites {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isInputSignal]} {
        lappend sites [list $net [pin_centre $iterm] $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [loads $net] {
          set load_inst [$load getInst]
          if {![$load_inst isBlock] && ![is_diode $load_inst]} {
            lappend sites [list $net [pin_centre $load] {}]
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach load [loads $net] {
      set load_inst [$load getInst]
      if {![$load_inst isBlock] && ![is_diode $load_inst]} {
        lappend sites [list $net [pin_centre $load] {}]
      }
    }
  }
  return $sites
}

# A block input on a net at the fanout limit gets a buffer of its own beside
# it, and the diode goes on the buffer's net.
proc split_block_pin {iterm point} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $point x y
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell $::diode_buffer -load_pins $pin \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name diode_buffer -net_name diode_buffer_net
  return [$iterm getNet]
}

# Tied block inputs that share their tie cell with other pins get one of
# their own. A tie cell left without a load goes, with its net.
proc own_block_ties {prefix} {
  set block [ord::get_db_block]
  set index 0
  set added {}
  set removed 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || ![is_tie_net $net]} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set tie [$other getInst]
        }
      }
      if {[net_fanout $net] == 1 && [string match ${prefix}_* [$tie getName]]} continue
      while {[$block findInst ${prefix}_[incr index]] ne "NULL"} {}
      set own [odb::dbInst_create $block [$tie getMaster] ${prefix}_$index]
      set own_net [odb::dbNet_create $block ${prefix}_${index}_net]
      $own_net setSigType [$net getSigType]
      foreach output [$own getITerms] {
        if {[$output isOutputSignal]} {
          $output connect $own_net
        }
      }
      $iterm disconnect
      $iterm connect $own_net
      $own setLocation {*}[pin_centre $iterm]
      $own setPlacementStatus PLACED
      lappend added [list $own [pin_centre $iterm]]
      if {[net_fanout $net] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  utl::info FLW 122 "[llength $added] tied block pins given a tie cell of their own,\
    $removed shared tie cells removed"
  return $added
}

# Adds the tie cells and diodes that are missing, named with the prefix,
# and returns the new cells with their pins' points. The caller legalizes
# them.
proc place_input_diodes {prefix} {
  set added [own_block_ties block_tie]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($::diode_reach * $units)}]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set present 0
  set ties 0
  set full 0
  set split 0
  set diodes 0
  set index 0
  set sites [diode_sites]
  set net_sites [dict create]
  foreach site $sites {
    dict incr net_sites [[lindex $site 0] getId]
  }
  foreach site $sites {
    lassign $site net point pin
    if {[is_tie_net $net] && [net_fanout $net] == 1} {
      incr ties
      continue
    }
    if {[diode_near $net $point $reach] || [net_diodes $net] >= [dict get $net_sites [$net getId]]} {
      incr present
      continue
    }
    if {[net_fanout $net] >= $::diode_max_fanout} {
      if {$pin eq ""} {
        utl::warn FLW 121 "[$net getName] is at the fanout limit and keeps its gate without a diode"
        incr full
        continue
      }
      set net [split_block_pin $pin $point]
      incr split
    }
    while {[$block findInst ${prefix}_[incr index]] ne "NULL"} {}
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    incr diodes
    $diode setLocation {*}$point
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added [list $diode $point]
  }
  utl::info FLW 95 "diodes at block pins and ports: $diodes added, $present present,\
    $ties tied by their own tie cell, $split block pins given a buffer, $full gates left at the fanout limit"
  return $added
}

# After legalizing: how far the new cells moved from their pins.
proc report_diode_moves {added} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set worst 0.0
  set far 0
  foreach entry $added {
    lassign $entry diode point
    lassign $point x y
    set box [$diode getBBox]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {double($dx + $dy) / $units}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $::diode_reach} {
      incr far
    }
  }
  utl::info FLW 120 [format "%d tie cells and diodes legalized, farthest %.1f um from its pin, %d beyond %.0f um" \
    [llength $added] $worst $far $::diode_reach]
}
