# ----------------------------------------------------------------------------
# pdn.tcl : cunene_pca power grid and supply taps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

proc dbu {value} {
  return [expr {round($value * $::units)}]
}

proc microns {value} {
  return [expr {double($value) / $::units}]
}

set die        [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Partitions in channel order give the pitch of the vertical straps.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set first_box  [[lindex $partitions 0] getBBox]
set second_box [[lindex $partitions 1] getBBox]
set partition_pitch [microns [expr {[$second_box xMin] - [$first_box xMin]}]]
set channel_centre  [microns [expr {[$first_box xMin] - [dbu $channel_width] / 2}]]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The TopMetal1 pairs repeat at a whole fraction of the partition pitch and
# are centred on the west band, so one pattern fills both edge bands, every
# channel and the strip. Over the partitions the straps are cut, and the
# partitions' own TopMetal1 pins take their place.
# The pitch is rounded to 0.01 um, and the pairs may drift from the channel
# centres by no more than 0.5 um over the die.
lassign $vertical_strap vertical_width vertical_spacing vertical_count
set vertical_pitch  [expr {0.01 * round(100.0 * $partition_pitch / $vertical_count)}]
set vertical_offset [expr {$channel_centre - $vertical_spacing / 2.0 - $vertical_width}]
set vertical_drift  [expr {abs($vertical_pitch * $vertical_count - $partition_pitch) * [llength $partitions]}]
if {$vertical_drift > 0.5} {
  utl::error FLW 65 [format "TopMetal1 pairs drift %.2f um from the channel centres" $vertical_drift]
}

# A TopMetal2 pair in each band feeds the band's rails and takes the taps:
# VDD is outermost at the south edge and VSS at the north edge. Between them
# the TopMetal2 pairs run over the whole die, with their pitch stretched so
# that they end a strap spacing from each band pair.
lassign $band_strap band_width band_spacing
set band_pair   [expr {2 * $band_width + $band_spacing}]
set south_pair  [expr {$edge_strap_offset + $band_width / 2.0}]
set north_pair  [expr {$die_height - $edge_strap_offset - $band_pair + $band_width / 2.0}]

lassign $horizontal_strap horizontal_width horizontal_spacing horizontal_target
set horizontal_first  [expr {$edge_strap_offset + $band_pair + $horizontal_spacing}]
set horizontal_span   [expr {$die_height - 2 * $horizontal_first - 2 * $horizontal_width - $horizontal_spacing}]
set horizontal_pairs  [expr {int(floor($horizontal_span / $horizontal_target))}]
set horizontal_pitch  [expr {0.01 * floor(100 * $horizontal_span / $horizontal_pairs)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
# pdngen takes a strap's offset at its centre line.
add_pdn_stripe -grid core -layer TopMetal1 -width $vertical_width -spacing $vertical_spacing \
  -pitch $vertical_pitch -offset [expr {$vertical_offset + $vertical_width / 2.0}] \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $horizontal_width -spacing $horizontal_spacing \
  -pitch $horizontal_pitch -offset [expr {$horizontal_first + $horizontal_width / 2.0}] \
  -number_of_straps [expr {$horizontal_pairs + 1}] -starts_with POWER -extend_to_boundary
foreach offset [list $south_pair $north_pair] {
  add_pdn_stripe -grid core -layer TopMetal2 -width $band_width -spacing $band_spacing \
    -pitch [expr {2 * $band_pair}] -offset $offset -number_of_straps 1 -starts_with POWER \
    -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

utl::info FLW 60 [format "TopMetal1 pitch %.2f offset %.2f, TopMetal2 pitch %.2f in %d pairs" \
  $vertical_pitch $vertical_offset $horizontal_pitch [expr {$horizontal_pairs + 1}]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Their TopMetal1 straps are their supply pins. Every crossing with a top
# TopMetal2 strap gets a TopVia2 array.
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# VDD!, VDDARRAY! and VSS! run upright on Metal4, so Metal5 straps cross each
# macro and meet the TopMetal1 straps above.
lassign $sram_strap sram_width sram_spacing sram_pitch sram_offset
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_width -pitch $sram_pitch \
  -offset $sram_offset -spacing $sram_spacing
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The taps below are the only supply pins.
pdngen -dont_add_pins

# Each band and channel must hold a TopMetal1 strap of each net over the
# partitions' full height, because the north taps reach the partitions
# through them alone. pdngen drops a strap there without a message when it
# stands too close to a partition's TopMetal1 obstruction.
set partition_y1 [[lindex $partitions 0] getBBox]
set partition_y2 [$partition_y1 yMax]
set partition_y1 [$partition_y1 yMin]
set gap_x1 [$die xMin]
foreach inst [concat $partitions {{}}] {
  set gap_x2 [expr {$inst eq {} ? [$die xMax] : [[$inst getBBox] xMin]}]
  foreach net_name {VDD VSS} {
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box xMin] >= $gap_x1 && [$box xMax] <= $gap_x2 &&
            [$box yMin] <= $partition_y1 && [$box yMax] >= $partition_y2} {
          set found 1
        }
      }
    }
    if {!$found} {
      utl::error FLW 67 [format "no %s TopMetal1 strap runs beside the partitions between x = %.2f and %.2f um" \
        $net_name [microns $gap_x1] [microns $gap_x2]]
    }
  }
  if {$inst ne {}} {
    set gap_x1 [[$inst getBBox] xMax]
  }
}

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------
# Each tap site holds a VDD and a VSS tap side by side. A tap's stub runs
# from the die edge across its own band strap to the first strap of its own
# net in the mesh, so that the tap feeds the mesh over the partitions
# directly and not only through the channels. Every strap of the other net
# that the stub crosses is broken round it with a clearance on both sides,
# and the stubs are placed where no TopVia2 of a broken strap stands.
set top_metal2 [$tech findLayer TopMetal2]

# Full-width TopMetal2 straps of a net, nearest the edge first
proc edge_straps {net edge} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::top_metal2} continue
      if {[$box getDX] < ([$::die xMax] - [$::die xMin]) / 2} continue
      lappend found [list [$box yMin] $box]
    }
  }
  if {[llength $found] < 2} {
    utl::error FLW 61 "[$net getName] has fewer than two TopMetal2 straps"
  }
  set order [expr {$edge eq "south" ? "-increasing" : "-decreasing"}]
  return [lmap entry [lsort -integer $order -index 0 $found] {lindex $entry 1}]
}

proc add_tap {net x1 y1 x2 y2} {
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $::top_metal2 $x1 $y1 $x2 $y2 STRIPE
  set bterm [$::block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $::top_metal2 $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

# TopVia2 boxes standing on a strap
proc strap_vias {strap} {
  set vias {}
  foreach box [[$strap getSWire] getWires] {
    if {![$box isVia]} continue
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    if {[$via getTopLayer] ne $::top_metal2} continue
    if {[$box yMax] <= [$strap yMin] || [$box yMin] >= [$strap yMax]} continue
    lappend vias [list [$box xMin] [$box xMax]]
  }
  return $vias
}

proc window_clear {x1 x2 vias} {
  foreach via $vias {
    if {[lindex $via 1] > $x1 && [lindex $via 0] < $x2} {
      return 0
    }
  }
  return 1
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set width     [dbu $tap_width]
set gap       [dbu $tap_gap]
set clearance [dbu $tap_clearance]
set step      [dbu 1.0]

foreach edge {south north} {
  # The stub of each net, the other net's straps that it crosses and their vias
  set plan {}
  foreach net [list $vdd $vss] other [list $vss $vdd] {
    set own [edge_straps $net $edge]
    set mesh [lindex $own 1]
    set reach [expr {$edge eq "south" ? [$mesh yMax] : [$mesh yMin]}]
    set crossed {}
    foreach strap [edge_straps $other $edge] {
      if {($edge eq "south" && [$strap yMin] < $reach) || ($edge eq "north" && [$strap yMax] > $reach)} {
        lappend crossed $strap
      }
    }
    set vias {}
    foreach strap $crossed {
      lappend vias {*}[strap_vias $strap]
    }
    dict set plan [$net getName] [list $reach $crossed $vias]
  }

  set breaks {}
  foreach fraction $tap_fractions {
    # The nearest place, in 1 um steps either way, where both stubs keep
    # their clearance from every via of the straps that they break
    set target [expr {round($fraction * $die_width - $tap_width - $tap_gap / 2.0) * $step}]
    set found {}
    for {set offset 0} {$offset < 400 && $found eq {}} {incr offset} {
      foreach sign {1 -1} {
        set x [expr {$target + $sign * $offset * $step}]
        set vdd_x1 $x
        set vss_x1 [expr {$x + $width + $gap}]
        if {[window_clear [expr {$vdd_x1 - $clearance}] [expr {$vdd_x1 + $width + $clearance}] [lindex [dict get $plan VDD] 2]] &&
            [window_clear [expr {$vss_x1 - $clearance}] [expr {$vss_x1 + $width + $clearance}] [lindex [dict get $plan VSS] 2]]} {
          set found [list $vdd_x1 $vss_x1]
          break
        }
      }
    }
    if {$found eq {}} {
      utl::error FLW 62 [format "no place for the taps near %.1f um on the %s edge clear of TopVia2" \
        [expr {$fraction * $die_width}] $edge]
    }

    foreach net [list $vdd $vss] other [list $vss $vdd] x1 $found {
      lassign [dict get $plan [$net getName]] reach crossed
      if {$edge eq "south"} {
        add_tap $net $x1 [$die yMin] [expr {$x1 + $width}] $reach
      } else {
        add_tap $net $x1 $reach [expr {$x1 + $width}] [$die yMax]
      }
      foreach strap $crossed {
        dict lappend breaks $strap [expr {$x1 - $clearance}] [expr {$x1 + $width + $clearance}]
      }
    }
    utl::info FLW 64 [format "taps on the %s edge at %.2f and %.2f um" $edge \
      [microns [lindex $found 0]] [microns [lindex $found 1]]]
  }

  # Each crossed strap is rebuilt without its breaks.
  dict for {strap cuts} $breaks {
    set swire [$strap getSWire]
    set box [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]]
    odb::dbSBox_destroy $strap
    set x [lindex $box 0]
    set cuts [lsort -integer -stride 2 -index 0 $cuts]
    foreach {break_x1 break_x2} [concat $cuts [list [lindex $box 2] [lindex $box 2]]] {
      if {$break_x1 > $x} {
        odb::dbSBox_create $swire $top_metal2 $x [lindex $box 1] $break_x1 [lindex $box 3] STRIPE
      }
      set x $break_x2
    }
  }
  utl::info FLW 66 "[dict size $breaks] straps broken round the $edge taps"
}
