# ----------------------------------------------------------------------------
# targets.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# A placed trial must lie within 1 point of its utilization target, which
# allows for the repair buffers that placement adds to a netlist whose
# outline was sized at the target. A figure outside it means that the
# outline no longer fits the netlist.
set utilization_target   [dict create pca_channel 52.0 cunene_pca 54.0]
set utilization_band     1.0

# The band under the partitions is held to the nine rows that its pair of
# 10 um supply straps needs, and the top's SRAMs to a halo below the strip's
# north edge.
set keepout_size         150.0
set channel_max          30.0
set south_band_max       34.02
set north_gap_max        10.0
set chain_length_max     800

# chains of each level, by clock
set planned_chains       [dict create \
  pca_channel {clk_core 4} \
  cunene_pca  {clk_core 13 clk_link 2}]
set partition_master     pca_channel
set partition_count      4
set partition_chains     [dict get $planned_chains pca_channel clk_core]

set flop_pattern         {^sg13g2_s?df}
set scan_flop_pattern    {^sg13g2_sdf}
set latch_pattern        {^sg13g2_dl[hl]}
set clock_gate_pattern   {^sg13g2_s?lgcp}
set scan_clock_gate      sg13g2_slgcp_1
set scan_data_pin        SCD

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set counts [dict create PASS 0 FAIL 0 SKIP 0]

proc report {status item figure {details {}}} {
  dict incr ::counts $status
  puts [format "%-5s %-16s %s" $status $item $figure]
  set shown [lrange $details 0 11]
  foreach line $shown {
    puts "                       $line"
  }
  if {[llength $details] > [llength $shown]} {
    puts "                       and [expr {[llength $details] - [llength $shown]}] more"
  }
}

# Every item runs through here, so that a script error or a missing object
# fails the item instead of passing it.
proc judge {item body} {
  if {[catch {uplevel #0 $body} result]} {
    report FAIL $item "cannot judge: [lindex [split $result \n] 0]"
    return
  }
  lassign $result status figure details
  if {$status ni {PASS FAIL SKIP}} {
    report FAIL $item "cannot judge: no verdict"
    return
  }
  report $status $item $figure $details
}

proc finish {} {
  puts [format "targets: %d passed, %d failed, %d skipped" \
    [dict get $::counts PASS] [dict get $::counts FAIL] [dict get $::counts SKIP]]
  exit [expr {[dict get $::counts FAIL] > 0}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Run from the repository root with LEVEL set, and the database in TARGETS_DB
# or given with openroad -db. FLOW_CONFIG and TARGETS_LIMITS default to the
# level's own files. TARGETS_CHAINS=unstitched accepts a database from before
# chain stitching.
if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni [dict keys $utilization_target]} {
  report FAIL inputs "LEVEL must be one of [join [dict keys $utilization_target] {, }]"
  finish
}
set level $::env(LEVEL)

set config_file flow/$level/config.tcl
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
  set config_file $::env(FLOW_CONFIG)
}
set limits_file signoff/$level.limits.toml
if {[info exists ::env(TARGETS_LIMITS)] && $::env(TARGETS_LIMITS) ne ""} {
  set limits_file $::env(TARGETS_LIMITS)
}
set chains_state stitched
if {[info exists ::env(TARGETS_CHAINS)] && $::env(TARGETS_CHAINS) ne ""} {
  set chains_state $::env(TARGETS_CHAINS)
}
if {$chains_state ni {stitched unstitched}} {
  report FAIL inputs "TARGETS_CHAINS must be stitched or unstitched"
  finish
}

# The settings are read in an interpreter of their own, so that they cannot
# overwrite this script's variables.
set settings [interp create]
if {[catch {$settings eval [list source $config_file]} message]} {
  report FAIL inputs "settings $config_file unreadable: $message"
  finish
}

proc setting {name} {
  if {![$::settings eval [list info exists $name]]} {
    error "$::config_file does not set $name"
  }
  return [$::settings eval [list set $name]]
}

# Only the [routing] table of the limits is needed here.
proc read_routing_limits {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set section ""
  set routing [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {[regexp {^\s*\[\[?\s*([^\]]+?)\s*\]\]?\s*(#.*)?$} $line -> section]} continue
    if {$section ne "routing"} continue
    if {![regexp {^\s*(\w+)\s*=\s*"([^"]*)"\s*(#.*)?$} $line -> key value]} {
      error "$file: unread line in \[routing\]: $line"
    }
    dict set routing $key $value
  }
  foreach key {top_layer top_supply_layer} {
    if {![dict exists $routing $key]} {
      error "$file: \[routing\] has no $key"
    }
  }
  return $routing
}

if {[catch {read_routing_limits $limits_file} routing_limits]} {
  report FAIL inputs "limits unreadable: $routing_limits"
  finish
}

if {[info exists ::env(TARGETS_DB)] && $::env(TARGETS_DB) ne ""} {
  set db_file $::env(TARGETS_DB)
  if {![file isfile $db_file]} {
    report FAIL inputs "database $db_file does not exist"
    finish
  }
  read_db $db_file
} else {
  set db_file "the database given with -db"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report FAIL inputs "no database: set TARGETS_DB or give openroad -db"
  finish
}
if {[$block getName] ne $level} {
  report FAIL inputs "$db_file holds [$block getName], not $level"
  finish
}
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
puts "targets: $level, $db_file, $config_file, $limits_file"

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc dbu {value} {
  return [expr {round($value * $::units)}]
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rect_text {rect} {
  lassign $rect x0 y0 x1 y1
  return [format "(%.2f %.2f) to (%.2f %.2f)" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

proc rect_area {rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner {slack 0}} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + $slack && $oy0 <= $iy0 + $slack &&
                $ox1 >= $ix1 - $slack && $oy1 >= $iy1 - $slack}]
}

# The die edge that a pin's shapes touch.
proc edge_of {rect} {
  lassign $rect x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  if {$y1 == $dy1} { return north }
  if {$y0 == $dy0} { return south }
  if {$x0 == $dx0} { return west }
  if {$x1 == $dx1} { return east }
  return inside
}

set die  [rect [$block getDieArea]]
set core [rect [$block getCoreArea]]

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
set srams      {}
set partitions {}
set cells      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}

proc instance_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc find_partition {index} {
  foreach inst $::partitions {
    if {[$inst getName] eq "u_chan$index"} {
      return $inst
    }
  }
  error "partition u_chan$index not found"
}

# North strip of the top. It spans the die's width, from the partitions'
# north edge up to the north edge band, which is as high as the band under
# the partitions.
proc strip_rect {} {
  if {![llength $::partitions]} {
    error "no $::partition_master instance in the database"
  }
  lassign $::die x0 y0 x1 y1
  set bottom $y1
  set top    $y0
  foreach inst $::partitions {
    set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
    set top    [expr {max($top, [[$inst getBBox] yMax])}]
  }
  return [list $x0 $top $x1 [expr {$y1 - ($bottom - $y0)}]]
}

# Keep-out square at a third of the die width and at the strip's mid-height.
proc keepout_rect {} {
  lassign $::die dx0 dy0 dx1 dy1
  lassign [strip_rect] sx0 sy0 sx1 sy1
  set half [expr {$::keepout_size / 2.0}]
  set x [expr {[microns $dx0] + [microns [expr {$dx1 - $dx0}]] / 3.0}]
  set y [expr {[microns [expr {$sy0 + $sy1}]] / 2.0}]
  return [list [dbu [expr {$x - $half}]] [dbu [expr {$y - $half}]] \
               [dbu [expr {$x + $half}]] [dbu [expr {$y + $half}]]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
proc check_utilization {} {
  set target [dict get $::utilization_target $::level]
  set low    [expr {$target - $::utilization_band}]
  set high   [expr {$target + $::utilization_band}]

  set cell_area [instance_area $::cells]
  set sram_area [instance_area $::srams]
  if {$::level eq "pca_channel"} {
    set region_area [rect_area $::core]
    set region "core [format %.0f $region_area] um2"
  } else {
    set strip_area  [rect_area [strip_rect]]
    set region_area [expr {$strip_area - $::keepout_size * $::keepout_size}]
    set region "strip [format %.0f $strip_area] um2 less keep-out"
  }
  if {$cell_area <= 0.0 || $region_area <= 0.0} {
    error "no cells or no area to place them in"
  }

  set figure [expr {100.0 * ($cell_area + $sram_area) / $region_area}]
  set text [format "%.1f%% (target %.0f%%, band %.1f to %.1f%%; cells %.0f um2, SRAMs %.0f um2, %s)" \
    $figure $target $low $high $cell_area $sram_area $region]
  if {$figure < $low || $figure > $high} {
    return [list FAIL $text]
  }
  return [list PASS $text]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# Routing layers below TopMetal2, which the monitor leaves to the top.
proc keepout_layers {} {
  set layers {}
  foreach layer [$::tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq "TopMetal2"} {
      return $layers
    }
    lappend layers [$layer getName]
  }
  error "the technology has no TopMetal2"
}

proc check_keepout {} {
  set planned [keepout_rect]
  set errors {}

  # The blockage may lie up to 1 um off the square, so that it can land on
  # the track grid, and may exceed it by at most a row height.
  set slack [dbu 1.0]
  set row   [dbu 3.78]
  set found {}
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    set box [rect [$blockage getBBox]]
    if {[contains $box $planned $slack] && [contains [grow $planned $row] $box]} {
      set found $box
    }
  }
  set square $found
  if {$found eq ""} {
    lappend errors "no hard placement blockage within 1 um of it"
    set square $planned
  }

  foreach inst [$::block getInsts] {
    if {[overlap [rect [$inst getBBox]] $square]} {
      lappend errors "[$inst getName] ([[$inst getMaster] getName]) overlaps it"
    }
  }

  set layers [keepout_layers]
  set covered {}
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box isVia]} continue
    if {[contains [rect $box] $square]} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set open {}
  foreach layer $layers {
    if {$layer ni $covered} {
      lappend open $layer
    }
  }
  if {[llength $open]} {
    lappend errors "no routing blockage over it on [join $open {, }]"
  }

  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] ni $layers} continue
        if {[overlap [rect $sbox] $square]} {
          lappend errors "[$net getName] supply wire crosses it at [rect_text [rect $sbox]]"
        }
      }
    }
  }
  foreach {net layer box} [signal_shapes] {
    if {$layer in $layers && [overlap $box $square]} {
      lappend errors "$net wire on $layer crosses it at [rect_text $box]"
    }
  }

  set figure "planned [rect_text $planned]"
  if {[llength $errors]} {
    return [list FAIL $figure $errors]
  }
  return [list PASS "$figure; hard blockage [rect_text $found], routing blocked on [lindex $layers 0] to [lindex $layers end], no instance or wire inside"]
}

proc grow {rect amount} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_rect {bterm} {
  set rect {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    foreach box [$bpin getBoxes] {
      set shape [rect $box]
      if {$rect eq ""} {
        set rect $shape
      } else {
        lassign $rect x0 y0 x1 y1
        lassign $shape a0 b0 a1 b1
        set rect [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
      }
    }
  }
  return $rect
}

# Side and, for the top, the partition that a port must lie under.
proc planned_side {name} {
  if {$::level eq "pca_channel"} {
    foreach pattern {clk_core rst_core_n tick_* cfg_* line_* sts_* scan_en test_mode} {
      if {[string match $pattern $name]} { return north }
    }
    foreach pattern {cnt_* scan_in* scan_out*} {
      if {[string match $pattern $name]} { return south }
    }
    return unplanned
  }
  if {[regexp {^cnt([0-9]+)_} $name -> channel]} {
    return [list south $channel]
  }
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
    set shared [expr {$::partition_count * $::partition_chains}]
    if {$chain < $shared} {
      return [list south [expr {$chain / $::partition_chains}]]
    }
  }
  return north
}

proc check_pins {} {
  set errors {}
  set sides [dict create north 0 south 0]
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [planned_side $name] side channel
    if {$side eq "unplanned"} {
      lappend errors "$name has no planned side"
      continue
    }
    set rect [pin_rect $bterm]
    if {$rect eq ""} {
      lappend errors "$name is not placed"
      continue
    }
    set edge [edge_of $rect]
    if {$edge ne $side} {
      lappend errors "$name on the $edge edge, planned $side"
      continue
    }
    if {$channel ne ""} {
      set under [rect [[find_partition $channel] getBBox]]
      set x [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}]
      if {$x < [lindex $under 0] || $x > [lindex $under 2]} {
        lappend errors [format "%s at x = %.2f um, not under u_chan%d" $name [microns $x] $channel]
        continue
      }
    }
    dict incr sides $side
  }
  set figure "[dict get $sides north] north, [dict get $sides south] south"
  if {$::level eq "cunene_pca"} {
    append figure ", count streams and chains 0 to 15 under their partitions"
  }
  if {[llength $errors]} {
    return [list FAIL "[llength $errors] misplaced; $figure" $errors]
  }
  if {[dict get $sides north] == 0 || [dict get $sides south] == 0} {
    error "no ports found on one of the edges"
  }
  return [list PASS $figure]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The edge of a macro that all its signal pins lie on.
proc macro_pin_side {inst} {
  set box [rect [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set touched [dict create north 0 south 0 east 0 west 0]
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    lassign [rect [$iterm getBBox]] a0 b0 a1 b1
    incr pins
    if {$b1 == $y1} { dict incr touched north }
    if {$b0 == $y0} { dict incr touched south }
    if {$a1 == $x1} { dict incr touched east }
    if {$a0 == $x0} { dict incr touched west }
  }
  dict for {side count} $touched {
    if {$pins > 0 && $count == $pins} {
      return $side
    }
  }
  return mixed
}

# Placed, fixed, inside the core and clear of every other macro.
proc macro_legality {insts} {
  set errors {}
  foreach inst $insts {
    set status [$inst getPlacementStatus]
    # FIRM holds a macro through global and detailed placement exactly as
    # FIXED does, and is what the floorplan scripts set.
    if {$status ni {FIXED FIRM LOCKED}} {
      lappend errors "[$inst getName] is $status, not fixed"
    }
    if {![contains $::core [rect [$inst getBBox]]]} {
      lappend errors "[$inst getName] leaves the core"
    }
  }
  for {set i 0} {$i < [llength $insts]} {incr i} {
    set first [lindex $insts $i]
    for {set j [expr {$i + 1}]} {$j < [llength $insts]} {incr j} {
      set second [lindex $insts $j]
      if {[overlap [rect [$first getBBox]] [rect [$second getBBox]]]} {
        lappend errors "[$first getName] overlaps [$second getName]"
      }
    }
  }
  return $errors
}

proc find_sram {pattern} {
  set found {}
  foreach inst $::srams {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] SRAMs match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc check_channel_macros {} {
  set errors [macro_legality $::srams]
  if {[llength $::srams] != 3} {
    lappend errors "[llength $::srams] SRAMs, planned 3"
  }

  # From south to north: gain, acc_hi, acc_lo.
  set figure {}
  set previous {}
  foreach {name pattern orient side} {
    gain   *gain*   MX north
    acc_hi *acc_hi* MX north
    acc_lo *acc_lo* R0 south
  } {
    set inst [find_sram $pattern]
    set box  [rect [$inst getBBox]]
    set found_orient [$inst getOrient]
    set found_side   [macro_pin_side $inst]
    lappend figure "$name $found_orient pins $found_side"
    if {$found_orient ne $orient || $found_side ne $side} {
      lappend errors "$name ([$inst getName]) is $found_orient with pins $found_side, planned $orient with pins $side"
    }
    if {[lindex $box 0] != [lindex $::core 0]} {
      lappend errors [format "%s is %.2f um from the west edge, planned flush" $name [microns [expr {[lindex $box 0] - [lindex $::core 0]}]]]
    }
    if {$previous ne "" && [lindex $box 1] < [lindex $previous 3]} {
      lappend errors "$name is not north of the macro below it"
    }
    set previous $box
  }
  set figure [join $figure {, }]
  if {[llength $errors]} {
    return [list FAIL $figure $errors]
  }
  return [list PASS "$figure; flush west, fixed, inside the core"]
}

proc check_top_macros {} {
  set errors [macro_legality [concat $::srams $::partitions]]
  if {[llength $::srams] != 3} {
    lappend errors "[llength $::srams] SRAMs, planned 3"
  }

  # Threshold table west of the keep-out, event FIFO east of the pin field.
  # A macro may reach into the north edge band above the strip.
  set square [keepout_rect]
  set north  [lindex [strip_rect] 3]
  set middle [expr {([lindex $::die 0] + [lindex $::die 2]) / 2}]
  set figure {}
  foreach {name pattern} {
    threshold  *threshold*
    fifo_low   *ram_low*
    fifo_high  *ram_high*
  } {
    set inst [find_sram $pattern]
    set box  [rect [$inst getBBox]]
    set gap  [microns [expr {$north - [lindex $box 3]}]]
    set side [macro_pin_side $inst]
    lappend figure "$name [$inst getOrient] pins $side"
    if {$side ne "south" || [$inst getOrient] ni {R0 MX}} {
      lappend errors "$name ([$inst getName]) is [$inst getOrient] with pins $side, planned horizontal with pins south"
    }
    if {$gap > $::north_gap_max} {
      lappend errors [format "%s is %.1f um below the strip's north edge, planned at most %.1f" $name $gap $::north_gap_max]
    }
    if {$name eq "threshold" && [lindex $box 2] > [lindex $square 0]} {
      lappend errors "$name is not west of the keep-out"
    }
    if {$name ne "threshold" && [lindex $box 0] < $middle} {
      lappend errors "$name is not east of the die's middle"
    }
  }
  set figure [join $figure {, }]
  if {[llength $errors]} {
    return [list FAIL $figure $errors]
  }
  return [list PASS "$figure; on the north edge, fixed, inside the core"]
}

proc check_partition_row {} {
  set errors {}
  if {[llength $::partitions] != $::partition_count} {
    lappend errors "[llength $::partitions] partitions, planned $::partition_count"
  }
  set gaps {}
  set previous {}
  for {set k 0} {$k < $::partition_count} {incr k} {
    set inst [find_partition $k]
    set box  [rect [$inst getBBox]]
    if {[$inst getOrient] ne "R0"} {
      lappend errors "u_chan$k is [$inst getOrient], planned R0"
    }
    set band [microns [expr {[lindex $box 1] - [lindex $::die 1]}]]
    if {$band > $::south_band_max} {
      lappend errors [format "u_chan%d is %.2f um above the south edge, planned at most %.2f" $k $band $::south_band_max]
    }
    if {$previous ne ""} {
      if {[lindex $box 1] != [lindex $previous 1]} {
        lappend errors "u_chan$k is not in one row with u_chan[expr {$k - 1}]"
      }
      set gap [microns [expr {[lindex $box 0] - [lindex $previous 2]}]]
      lappend gaps [format %.2f $gap]
      if {$gap <= 0.0 || $gap > $::channel_max} {
        lappend errors [format "channel u_chan%d to u_chan%d is %.2f um, planned above 0 and at most %.0f" [expr {$k - 1}] $k $gap $::channel_max]
      }
    }
    set previous $box
  }
  set figure "u_chan0 to u_chan[expr {$::partition_count - 1}] west to east, channels [join $gaps {, }] um (at most [format %.0f $::channel_max])"
  if {[llength $errors]} {
    return [list FAIL $figure $errors]
  }
  return [list PASS $figure]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
proc check_scan_cells {} {
  set flops   0
  set plain   {}
  set latches {}
  set gates   0
  set stray   {}
  foreach inst $::cells {
    set master [[$inst getMaster] getName]
    if {[regexp $::flop_pattern $master]} {
      incr flops
      if {![regexp $::scan_flop_pattern $master]} {
        lappend plain "[$inst getName] is $master"
      }
    } elseif {[regexp $::latch_pattern $master]} {
      lappend latches "[$inst getName] is a latch ($master)"
    } elseif {[regexp $::clock_gate_pattern $master]} {
      incr gates
      if {$master ne $::scan_clock_gate} {
        lappend stray "[$inst getName] is $master, not $::scan_clock_gate"
      }
    }
  }
  if {$flops == 0} {
    error "no flops found"
  }
  set errors [concat $plain $latches $stray]
  set figure [format "%d flops, %d of them scan flops; %d latches; %d clock gates" \
    $flops [expr {$flops - [llength $plain]}] [llength $latches] $gates]
  if {[llength $errors]} {
    return [list FAIL $figure $errors]
  }
  return [list PASS $figure]
}

proc bus_width {name} {
  set width 0
  while {[$::block findBTerm "$name\[$width\]"] ne "NULL"} {
    incr width
  }
  return $width
}

proc check_chain_settings {} {
  set planned [dict get $::planned_chains $::level]
  set own 0
  foreach {clock count} $planned {
    incr own $count
  }
  set errors {}
  set chains [setting scan_chains]
  if {$chains != $own} {
    lappend errors "scan_chains is $chains, planned $own"
  }
  foreach {name port} {scan_enable_port scan_en scan_in_port scan_in scan_out_port scan_out} {
    if {[setting $name] ne $port} {
      lappend errors "$name is [setting $name], planned $port"
    }
  }
  # Chain numbers by clock, which the stitching takes from scan_domains.
  set numbers [dict create]
  foreach entry [planned_chain_list] {
    lassign $entry index kind
    if {$kind ne "partition"} {
      dict lappend numbers $kind $index
    }
  }
  if {[$::settings eval {info exists scan_domains}]} {
    set domains [setting scan_domains]
    foreach clock [lsort -unique [concat [dict keys $domains] [dict keys $numbers]]] {
      set given   [expr {[dict exists $domains $clock] ? [lsort -integer [dict get $domains $clock]] : {}}]
      set wanted  [expr {[dict exists $numbers $clock] ? [dict get $numbers $clock] : {}}]
      if {$given ne $wanted} {
        lappend errors "scan_domains gives $clock chains [list $given], planned [list $wanted]"
      }
    }
  } elseif {[dict size $numbers] > 1} {
    lappend errors "no scan_domains setting, and the chains of [join [dict keys $numbers] { and }] must be told apart"
  } elseif {[lindex [dict values $numbers] 0 0] != 0} {
    lappend errors "no scan_domains setting, so the chains would start at 0"
  }

  set ports $own
  if {$::level eq "cunene_pca"} {
    incr ports [expr {$::partition_count * $::partition_chains}]
  }
  foreach name {scan_in scan_out} {
    set width [bus_width $name]
    if {$width != $ports} {
      lappend errors "$name is $width bits, planned $ports"
    }
  }
  set parts {}
  foreach {clock count} $planned {
    lappend parts "$count $clock"
  }
  set figure "$chains own chains in the settings (planned [join $parts { + }]), $ports scan ports each way"
  if {[llength $errors]} {
    return [list FAIL $figure $errors]
  }
  return [list PASS $figure]
}

# Buffers, inverters and delay cells, which have one input and one output.
set single_input_masters [dict create]
proc single_input {master} {
  set name [$master getName]
  if {![dict exists $::single_input_masters $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      switch [$mterm getIoType] {
        INPUT  { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    set result [expr {$inputs == 1 && $outputs == 1 && ![regexp $::flop_pattern $name]}]
    dict set ::single_input_masters $name $result
  }
  return [dict get $::single_input_masters $name]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "OUTPUT"} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Scan stops reached from these nets through buffers and inverters: the scan
# data pin of a scan flop, a scan_out port, or a partition's scan_in pin.
proc scan_stops {nets} {
  set stops {}
  set seen  [dict create]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master getName] eq $::partition_master} {
        if {[string match scan_in* $pin]} {
          lappend stops [list partition $inst $pin]
        }
      } elseif {[regexp $::scan_flop_pattern [$master getName]]} {
        if {$pin eq $::scan_data_pin} {
          lappend stops [list flop $inst]
        }
      } elseif {[single_input $master]} {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  return $stops
}

# Flops of one chain from a starting net to its last stop.
proc walk_chain {nets} {
  set flops {}
  set seen  [dict create]
  while {1} {
    set stops [scan_stops $nets]
    if {![llength $stops]} {
      set last [expr {[llength $flops] ? "[[lindex $flops end] getName]" : "the port"}]
      return [list $flops "breaks off after $last"]
    }
    if {[llength $stops] != 1} {
      set names {}
      foreach stop $stops {
        lappend names [stop_name $stop]
      }
      return [list $flops "ends in [llength $stops] stops ([join [lrange $names 0 3] {, }])"]
    }
    set stop [lindex $stops 0]
    if {[lindex $stop 0] ne "flop"} {
      return [list $flops $stop]
    }
    set inst [lindex $stop 1]
    if {[dict exists $seen $inst]} {
      return [list $flops "loops at [$inst getName]"]
    }
    dict set seen $inst 1
    lappend flops $inst
    set nets [output_nets $inst]
  }
}

proc stop_name {stop} {
  switch [lindex $stop 0] {
    port      { return [lindex $stop 1] }
    partition { return "[[lindex $stop 1] getName]/[lindex $stop 2]" }
    flop      { return "[[lindex $stop 1] getName]/$::scan_data_pin" }
  }
  return $stop
}

proc end_text {end} {
  if {[lindex $end 0] in {port partition flop}} {
    return "reaches [stop_name $end]"
  }
  return $end
}

# Clock port behind a flop's clock pin, through buffers and clock gates.
set clock_of_net [dict create]
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "an unconnected clock"
    }
    if {[dict exists $::clock_of_net $net]} {
      set source [dict get $::clock_of_net $net]
      break
    }
    lappend path $net
    set source ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source "an undriven net"
      break
    }
    set master [[$driver getInst] getMaster]
    if {[regexp $::clock_gate_pattern [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[single_input $master]} {
      set net [lindex [input_nets [$driver getInst]] 0]
    } else {
      set source "a [$master getName] output"
      break
    }
  }
  if {$source eq ""} {
    set source "a clock path over 64 cells deep"
  }
  foreach visited $path {
    dict set ::clock_of_net $visited $source
  }
  return $source
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getIoType] ne "INPUT"} continue
    lappend nets [$iterm getNet]
  }
  return $nets
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name does not exist"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [list $net]
}

# Chains of this level: scan_in index, planned clock, and for the top's
# shared chains the partition and its chain.
proc planned_chain_list {} {
  set entries {}
  set index 0
  if {$::level eq "cunene_pca"} {
    for {set k 0} {$k < $::partition_count} {incr k} {
      for {set j 0} {$j < $::partition_chains} {incr j} {
        lappend entries [list $index partition $k $j]
        incr index
      }
    }
  }
  foreach {clock count} [dict get $::planned_chains $::level] {
    for {set c 0} {$c < $count} {incr c} {
      lappend entries [list $index $clock]
      incr index
    }
  }
  return $entries
}

proc check_chains {} {
  set errors {}
  set planned [dict get $::planned_chains $::level]

  # Scan flops by clock, against the room that the planned chains give.
  set domains [dict create]
  foreach inst $::cells {
    if {[regexp $::scan_flop_pattern [[$inst getMaster] getName]]} {
      dict incr domains [clock_source $inst]
    }
  }
  set scan_flops 0
  set room {}
  dict for {clock count} $domains {
    incr scan_flops $count
    if {![dict exists $planned $clock]} {
      lappend errors "$count scan flops are clocked by $clock, which has no planned chain"
      continue
    }
    set chains [dict get $planned $clock]
    lappend room "$count on $clock in $chains"
    if {$count > $chains * $::chain_length_max} {
      lappend errors "$count scan flops on $clock do not fit $chains chains of $::chain_length_max"
    }
  }
  if {$scan_flops == 0} {
    error "no scan flops"
  }
  set figure "[join $room {, }] chains"

  # The top's chains 0 to 15 run from the die pins straight into the
  # partitions and back.
  set own {}
  foreach entry [planned_chain_list] {
    lassign $entry index kind channel chain
    if {$kind ne "partition"} {
      lappend own $entry
      continue
    }
    set in  "scan_in\[$index\]"
    set out "scan_out\[$index\]"
    set partition [find_partition $channel]
    set pin "scan_in\[$chain\]"
    lassign [walk_chain [port_net $in]] flops end
    if {[llength $flops] || [lindex $end 0] ne "partition" ||
        [lindex $end 1] ne $partition || [lindex $end 2] ne $pin} {
      lappend errors "$in [end_text $end] after [llength $flops] flops, planned [$partition getName]/$pin directly"
      continue
    }
    set back [$partition findITerm "scan_out\[$chain\]"]
    lassign [walk_chain [list [$back getNet]]] flops end
    if {[llength $flops] || $end ne [list port $out]} {
      lappend errors "[$partition getName]/scan_out\[$chain\] [end_text $end] after [llength $flops] flops, planned $out directly"
    }
  }
  if {$::level eq "cunene_pca"} {
    append figure "; chains 0 to [expr {$::partition_count * $::partition_chains - 1}] through the partitions"
  }

  # Unstitched: no chain of this level's own reaches a stop.
  set stitched 0
  foreach entry $own {
    if {[llength [scan_stops [port_net "scan_in\[[lindex $entry 0]\]"]]]} {
      set stitched 1
    }
  }
  if {!$stitched} {
    if {$::chains_state ne "unstitched"} {
      lappend errors "no chain stitched; set TARGETS_CHAINS=unstitched for a database from before stitching"
    }
    if {[llength $errors]} {
      return [list FAIL $figure $errors]
    }
    return [list SKIP "$figure; not stitched, so chain lengths, clocks and coverage are not checked"]
  }

  set lengths {}
  set chained 0
  foreach entry $own {
    lassign $entry index clock
    set in  "scan_in\[$index\]"
    set out "scan_out\[$index\]"
    lassign [walk_chain [port_net $in]] flops end
    lappend lengths [llength $flops]
    incr chained [llength $flops]
    if {$end ne [list port $out]} {
      lappend errors "$in [end_text $end], planned $out"
    }
    if {![llength $flops]} {
      lappend errors "$in has no flops"
      continue
    }
    if {[llength $flops] > $::chain_length_max} {
      lappend errors "$in has [llength $flops] flops, at most $::chain_length_max"
    }
    set clocks [dict create]
    foreach inst $flops {
      dict incr clocks [clock_source $inst]
    }
    if {[dict keys $clocks] ne [list $clock]} {
      set found {}
      dict for {name count} $clocks {
        lappend found "$count on $name"
      }
      lappend errors "$in flops are clocked by [join $found {, }], planned $clock alone"
    }
  }
  if {$chained != $scan_flops} {
    lappend errors "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
  }

  set figure "lengths [join $lengths { }] (at most $::chain_length_max); $figure"
  if {[llength $errors]} {
    return [list FAIL $figure $errors]
  }
  return [list PASS "$figure; every scan flop chained, one clock a chain"]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "$name is not a routing layer"
  }
  return [$layer getRoutingLevel]
}

proc layer_at {level} {
  set layer [$::tech findRoutingLayer $level]
  if {$layer eq "NULL"} {
    return "none"
  }
  return [$layer getName]
}

# Signal wire shapes of a routed database, as net, layer and box triples.
set signal_shape_list {}
set signal_shapes_read 0
proc signal_shapes {} {
  if {$::signal_shapes_read} {
    return $::signal_shape_list
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set point {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        set point {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set next [lrange [$decoder getPoint] 0 1]
        if {[llength $point]} {
          lassign $point x0 y0
          lassign $next x1 y1
          lappend ::signal_shape_list [$net getName] $layer \
            [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
        set point $next
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  set ::signal_shapes_read 1
  return $::signal_shape_list
}

proc check_signal_layers {} {
  set errors {}
  set top [dict get $::routing_limits top_layer]
  set top_level [routing_level $top]

  lassign [setting signal_layers] low high
  if {$high ne $top} {
    lappend errors "settings route signals up to $high, the specification's $top"
  }
  if {[routing_level $low] > [routing_level Metal2]} {
    lappend errors "settings start signal routing at $low, above Metal2"
  }

  set db_low  [layer_at [$::block getMinRoutingLayer]]
  set db_high [layer_at [$::block getMaxRoutingLayer]]
  if {$db_high eq "none"} {
    lappend errors "the database holds no routing layers (set_routing_layers not applied)"
  } elseif {$db_high ne $top || $db_low ne $low} {
    lappend errors "the database routes $db_low to $db_high, settings $low to $high"
  }

  set highest 0
  set above [dict create]
  foreach {net layer box} [signal_shapes] {
    set level [routing_level $layer]
    if {$level > $top_level} {
      dict set above "$net has wire on $layer" 1
    }
    set highest [expr {max($highest, $level)}]
  }
  lappend errors {*}[dict keys $above]
  set wires "no signal wires yet"
  if {$highest > 0} {
    set wires "signal wires up to [layer_at $highest]"
  }

  set figure "settings $low to $high, database $db_low to $db_high, $wires (specification: up to $top)"
  if {[llength $errors]} {
    return [list FAIL $figure $errors]
  }
  return [list PASS $figure]
}

proc check_supply_layers {} {
  set errors {}
  set top [dict get $::routing_limits top_supply_layer]
  if {$::level eq "pca_channel"} {
    set grid_layers {Metal5 TopMetal1}
    set pin_layers  {TopMetal1}
  } else {
    set grid_layers {TopMetal1 TopMetal2}
    set pin_layers  {TopMetal2}
  }
  if {[lindex $grid_layers end] ne $top} {
    error "the plan's grid ends on [lindex $grid_layers end], the specification's on $top"
  }

  set straps   [dict create]
  set rails    [dict create]
  set supplies 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supplies
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        # DRCFILL pads are the landing metal of via stacks, not straps.
        if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} continue
        set layer [[$sbox getTechLayer] getName]
        if {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
          dict incr rails $layer
          continue
        }
        dict incr straps $layer
        if {$layer in $grid_layers} continue
        # The top's SRAMs take their Metal4 supply pins up on Metal5 straps of
        # their own, which must stay over the macros.
        set over_sram 0
        if {$::level eq "cunene_pca" && $layer eq "Metal5"} {
          foreach inst $::srams {
            if {[overlap [rect $sbox] [rect [$inst getBBox]]]} {
              set over_sram 1
            }
          }
        }
        if {!$over_sram} {
          lappend errors "[$net getName] strap on $layer at [rect_text [rect $sbox]]"
        }
      }
    }
  }
  if {$supplies == 0} {
    error "no supply nets"
  }

  foreach layer $grid_layers {
    if {![dict exists $straps $layer]} {
      lappend errors "no supply strap on $layer"
    }
  }
  foreach layer [dict keys $rails] {
    if {$layer ne "Metal1"} {
      lappend errors "followpin rails on $layer"
    }
  }
  set highest 0
  foreach layer [concat [dict keys $straps] [dict keys $rails]] {
    set highest [expr {max($highest, [routing_level $layer])}]
  }
  if {[layer_at $highest] ne $top} {
    lappend errors "the grid reaches [layer_at $highest], the specification's top supply layer is $top"
  }

  # Pin shapes by layer, with the first one seen as an example.
  set pin_shapes [dict create]
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $pin_shapes $layer]} {
          dict set pin_shapes $layer [list 0 "[$bterm getName] [rect_text [rect $box]]"]
        }
        dict set pin_shapes $layer [lreplace [dict get $pin_shapes $layer] 0 0 \
          [expr {[lindex [dict get $pin_shapes $layer] 0] + 1}]]
      }
    }
  }
  set pins [dict keys $pin_shapes]
  if {![llength $pins]} {
    lappend errors "no supply pins"
  }
  dict for {layer shapes} $pin_shapes {
    lassign $shapes count example
    if {$layer ni $pin_layers} {
      lappend errors "$count supply pin shapes on $layer (such as $example), planned [join $pin_layers {, }] only"
    }
  }

  set found {}
  foreach layer [lsort [dict keys $straps]] {
    lappend found "$layer ([dict get $straps $layer])"
  }
  set figure "straps on [join $found {, }], rails on [join [dict keys $rails] {, }], pins on [join $pins {, }]\
 (planned straps on [join $grid_layers { and }], pins on [join $pin_layers { and }])"
  if {[llength $errors]} {
    return [list FAIL $figure $errors]
  }
  return [list PASS $figure]
}

# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------
judge utilization    check_utilization
if {$level eq "cunene_pca"} {
  judge keep-out     check_keepout
}
judge pin-sides      check_pins
if {$level eq "pca_channel"} {
  judge macros       check_channel_macros
} else {
  judge macros       check_top_macros
  judge partitions   check_partition_row
}
judge scan-cells     check_scan_cells
judge chain-settings check_chain_settings
judge chains         check_chains
judge signal-layers  check_signal_layers
judge supply-layers  check_supply_layers

finish
