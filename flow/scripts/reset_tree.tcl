# ----------------------------------------------------------------------------
# reset_tree.tcl : buffer trees of the asynchronous reset nets
# ----------------------------------------------------------------------------

# Every net that drives more reset pins than the fanout limit gets a tree of
# its own ahead of repair_design, which would otherwise buffer it as a chain
# of small cells (ten levels of buf_1 and 3.1 ns in the partition), and
# takes off the buffers that timing-driven placement gave them. Sinks are
# grouped by band first, because a buffer that serves two bands would drive
# wires over the macros between them. Inside a band the sinks are split
# along the longer side of their box into groups of at most the fanout
# limit, each group gets a buffer at its centre, and the buffers are grouped
# again until one band buffer is left. A root buffer beside the net's driver
# drives the band buffers. Where a net spans several bands, each band buffer
# sits in the channel east of the macros, so that the root's wires run down
# the channel. Placed over the band's sinks, the band buffers drew two
# buf_4 channel repeaters each on the root's net (0.71 ns in trial P23).

proc reset_point {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[[$iterm getInst] isBlock]} {
    set macro [[$iterm getInst] getBBox]
    set y [expr {$y - [$macro yMin] < [$macro yMax] - $y ? [$macro yMin] - 1 : [$macro yMax]}]
  }
  return [list $x $y]
}

proc reset_driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [reset_point $driver]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 110 "reset net [$net getName] has no driver"
}

# A band is the height between two rows of macros. A point counts to the
# band above every macro row whose top edge lies at or below it.
proc reset_band {y tops} {
  set band 0
  foreach top $tops {
    if {$top <= $y} {
      incr band
    }
  }
  return $band
}

# Nodes are {x y iterm}. The split keeps every group at or under the limit.
proc reset_split {nodes groups} {
  if {$groups <= 1} {
    return [list $nodes]
  }
  set xs {}
  set ys {}
  foreach node $nodes {
    lappend xs [lindex $node 0]
    lappend ys [lindex $node 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  set first [expr {$groups / 2}]
  set count [expr {int(round(double([llength $nodes]) * $first / $groups))}]
  return [concat \
    [reset_split [lrange $sorted 0 [expr {$count - 1}]] $first] \
    [reset_split [lrange $sorted $count end] [expr {$groups - $first}]]]
}

# The centre of a group, or the group's node nearest to it where the centre
# falls on a macro or a placement blockage.
proc reset_centre {nodes blocked} {
  set x 0.0
  set y 0.0
  foreach node $nodes {
    set x [expr {$x + [lindex $node 0]}]
    set y [expr {$y + [lindex $node 1]}]
  }
  set x [expr {round($x / [llength $nodes])}]
  set y [expr {round($y / [llength $nodes])}]
  foreach box $blocked {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      set best {}
      foreach node $nodes {
        set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance [lindex $node 0] [lindex $node 1]]
        }
      }
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}

# The buffers that timing-driven placement put between a reset pin and the
# first cell that is not a buffer
proc reset_buffers {pin_name} {
  set block [ord::get_db_block]
  set buffers {}
  set seen {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
      lappend buffers [$buffer getName]
      set net [[$buffer findITerm A] getNet]
    }
  }
  return $buffers
}

proc reset_pins {nodes} {
  set pins {}
  foreach node $nodes {
    set iterm [lindex $node 2]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $pins] != [llength $nodes]} {
    utl::error FLW 115 "[llength $nodes] reset tree loads, [llength $pins] found"
  }
  return $pins
}

# insert_buffer appends a number to the name that it is given, so the new
# buffer is found from a load that it drives.
proc reset_input {load} {
  return [[[[$load getNet] getFirstOutput] getInst] findITerm A]
}

proc build_reset_trees {pin_name fanout cells report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  set buffers [reset_buffers $pin_name]
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  utl::info FLW 114 "[llength $buffers] placement buffers taken off the reset nets"

  # Macro rows, blocked areas and the channel east of the macros
  set tops {}
  set blocked {}
  set channel 0
  set halo_x [expr {round([lindex $::macro_halo 0] * $units)}]
  set halo_y [expr {round([lindex $::macro_halo 1] * $units)}]
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend tops [$box yMax]
    set channel [expr {max($channel, [$box xMax] + 2 * $halo_x)}]
    lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  set tops [lsort -integer -unique $tops]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Reset nets
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set resets 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin_name && [$iterm isInputSignal]} {
        incr resets
      }
    }
    if {$resets > $fanout} {
      lappend nets [list $net $resets]
    }
  }
  if {![llength $nets]} {
    utl::error FLW 111 "no net drives more than $fanout $pin_name pins"
  }

  set stream [open $report w]
  puts $stream [format "%-36s %6s %6s %5s %6s  %s" net sinks resets bands cells "cells by level"]
  set index 0
  foreach entry $nets {
    lassign $entry net resets
    set name [$net getName]
    incr index

    # Sinks by band
    set bands {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [reset_point $iterm] x y
      dict lappend bands [reset_band $y $tops] [list $x $y $iterm]
      incr sinks
    }

    # Levels inside each band
    set levels {}
    set band_nodes {}
    foreach band [lsort -integer [dict keys $bands]] {
      set nodes [dict get $bands $band]
      set level 0
      while {[llength $nodes] > 1} {
        set role [expr {$level == 0 ? "leaf" : "branch"}]
        set groups [expr {([llength $nodes] + $fanout - 1) / $fanout}]
        if {$groups == 1} {
          set role band
        }
        set next {}
        set count 0
        foreach group [reset_split $nodes $groups] {
          lassign [reset_centre $group $blocked] x y
          if {$role eq "band" && [dict size $bands] > 1} {
            set x $channel
          }
          set cell [dict get $cells $role]
          set buffer reset_${index}_${band}_${level}_[incr count]
          insert_buffer -buffer_cell $cell -net $name -load_pins [reset_pins $group] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name $buffer -net_name ${buffer}_net
          lappend next [list $x $y [reset_input [lindex $group 0 2]]]
          dict incr levels "$role $cell"
        }
        set nodes $next
        incr level
      }
      lappend band_nodes {*}$nodes
    }
    if {[llength $band_nodes] > $fanout} {
      utl::error FLW 112 "reset net $name spans [llength $band_nodes] bands, more than $fanout"
    }

    # Root beside the driver
    lassign [reset_driver_point $net] x y
    set cell [dict get $cells root]
    set buffer reset_${index}_root
    insert_buffer -buffer_cell $cell -net $name -load_pins [reset_pins $band_nodes] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    dict incr levels "root $cell"

    set summary {}
    set total 0
    dict for {key count} $levels {
      lappend summary "[lindex $key 0] $count x [lindex $key 1]"
      incr total $count
    }
    puts $stream [format "%-36s %6d %6d %5d %6d  %s" $name $sinks $resets [dict size $bands] $total [join $summary ", "]]
    utl::info FLW 113 "reset net $name: $sinks sinks in [dict size $bands] bands, $total buffers"
  }
  close $stream
  return [llength $nets]
}
