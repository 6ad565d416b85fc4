# ----------------------------------------------------------------------------
# em.tcl : supply electromigration against the derated limits
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The segment currents come from a sign-off run with the ir check (its
# folder in EM_RUN), and the widths from the routed database that the run
# read (EM_DB).
set em_load      1.25
set em_derating  0.60

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_file     [setting_from_env EM_DB $build_dir/6_final.odb]
set run_dir     [setting_from_env EM_RUN build/signoff/$level]
set report_file [setting_from_env EM_REPORT $report_dir/em.txt]
set toml_file   signoff/$level.toml

set lines {}
set failed 0
file delete $report_file

proc note {text} {
  lappend ::lines $text
  puts $text
}

proc verdict {status item text} {
  if {$status eq "FAIL"} {
    set ::failed 1
  }
  note [format "%-5s %-10s %s" $status $item $text]
}

proc write_report {} {
  file mkdir [file dirname $::report_file]
  set channel [open $::report_file w]
  puts $channel [join $::lines \n]
  close $channel
}

# A missing input ends the check here, with the report written.
proc stop {text} {
  verdict FAIL inputs $text
  note "em: FAIL"
  write_report
  utl::error FLW 200 $text
}

proc read_text {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

foreach file [list $db_file $run_dir/report.json $tech_lef $toml_file] {
  if {![file isfile $file]} {
    stop "$file does not exist"
  }
}
note "em: $level, database $db_file, sign-off run $run_dir"

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# A cut layer's DCCURRENTDENSITY is read as mA a cut and a routing layer's
# as mA per um of width. LEF syntax puts a cut layer's value in mA/um2,
# which for a Via1 cut of 0.19 um would give a bar 28 times lower.
set dc_limits [dict create]
set layer_name ""
foreach line [split [read_text $tech_lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set dc_limits $layer_name $value
  }
}
if {![dict size $dc_limits]} {
  stop "no DCCURRENTDENSITY in $tech_lef"
}
set bars {}
dict for {layer value} $dc_limits {
  lappend bars "$layer [format %.3g [expr {$em_derating * $value}]]"
}
note "bars       [format %.0f [expr {100 * $em_derating}]]% of DCCURRENTDENSITY AVERAGE in $tech_lef\
 (mA/um, mA a cut): [join $bars {, }]"

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
set report_json [read_text $run_dir/report.json]
if {![regexp {"figures":\s*\{([^\{\}]*)\}} $report_json -> figures] ||
    ![regexp {"power_mw":\s*([0-9][0-9.eE+-]*)} $figures -> peak_mw]} {
  stop "$run_dir/report.json gives no power_mw figure (run the power check)"
}

# The currents must belong to this database, or the widths are not theirs.
set run_db {}
set section ""
foreach line [split [read_text $toml_file] \n] {
  if {[regexp {^\s*\[+\s*([^\]]+?)\s*\]+} $line -> section]} continue
  if {$section eq "files"} {
    regexp {^\s*odb\s*=\s*"([^"]+)"} $line -> run_db
  }
}
if {$run_db eq {}} {
  stop "$toml_file names no database in \[files\]"
}
set run_hash {}
if {[regexp {"inputs":\s*\{([^\}]*)\}} $report_json -> inputs]} {
  foreach {match path hash} [regexp -all -inline {"([^"]+)":\s*"([0-9a-f]{64})"} $inputs] {
    if {$path eq $run_db} {
      set run_hash $hash
    }
  }
}
if {$run_hash eq {}} {
  stop "$run_dir/report.json does not list $run_db among its inputs"
}
set db_hash [lindex [exec sha256sum $db_file] 0]
set same_db [expr {$db_hash eq $run_hash}]

read_db $db_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
if {[$block getName] ne $top_module} {
  stop "$db_file holds [$block getName], not $top_module"
}

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {![llength $supply_nets]} {
  stop "$db_file has no supply net"
}

# The analysis power of each net is the total on its IR report.
set scales [dict create]
foreach net $supply_nets {
  set name [$net getName]
  foreach suffix {current.csv log} {
    if {![file isfile $run_dir/ir/$name.$suffix]} {
      stop "$run_dir/ir/$name.$suffix does not exist (the ir check gives no currents for $name)"
    }
  }
  if {![regexp {Total power\s*:\s*([0-9.eE+-]+)\s*W} [read_text $run_dir/ir/$name.log] -> watts] || $watts <= 0} {
    stop "$run_dir/ir/$name.log gives no total power"
  }
  dict set scales $name [expr {$em_load * $peak_mw / (1000.0 * $watts)}]
  note [format "scale      %s: %.2f x %.3f mW peak (power_mw) / %.3f mW in the analysis = %.4f" \
    $name $em_load $peak_mw [expr {1000.0 * $watts}] [dict get $scales $name]]
}

# The ir check's note says how it fed each net: over the block pins of one
# layer, which it holds at the ideal voltage, or at sources.
if {![regexp {ideal supplies: ([^"]*)"} $report_json -> feeds]} {
  stop "$run_dir/report.json does not say how the ir check fed the supplies"
}
note "feed       $feeds"
set pin_fed [dict create]
foreach net $supply_nets {
  set name [$net getName]
  if {[regexp "(^|; )$name over its \[0-9\]+ pin shapes on (\[A-Za-z0-9_\]+)" $feeds -> start layer]} {
    dict set pin_fed $name $layer
  } elseif {![regexp "(^|; )$name " $feeds]} {
    stop "$run_dir/report.json does not say how the ir check fed $name: $feeds"
  }
}

# ----------------------------------------------------------------------------
# Shapes of each supply net
# ----------------------------------------------------------------------------
# Boxes are filed in square bins, so that a node finds its few candidates.
set bin_size [expr {20 * $units}]

proc file_box {index key box} {
  upvar 1 $index table
  lassign [lrange $box 0 3] x0 y0 x1 y1
  for {set i [expr {$x0 / $::bin_size}]} {$i <= $x1 / $::bin_size} {incr i} {
    for {set j [expr {$y0 / $::bin_size}]} {$j <= $y1 / $::bin_size} {incr j} {
      dict lappend table "$key,$i,$j" $box
    }
  }
}

proc candidates {index key x y} {
  set bin "$key,[expr {$x / $::bin_size}],[expr {$y / $::bin_size}]"
  if {[dict exists $index $bin]} {
    return [dict get $index $bin]
  }
  return {}
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - 1 && $x <= $x1 + 1 && $y >= $y0 - 1 && $y <= $y1 + 1}]
}

proc dbu {text} {
  return [expr {round($text * $::units)}]
}

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc place_text {x y} {
  return [format "(%.2f, %.2f)" [microns $x] [microns $y]]
}

proc via_cuts {via} {
  set cuts 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      incr cuts
      set cut_layer [[$box getTechLayer] getName]
    }
  }
  if {!$cuts} {
    error "via [$via getName] has no cut"
  }
  return [list $cut_layer $cuts]
}

# Worst use of the bar on each layer: use, density, net, place.
set worst    [dict create]
set segments [dict create]
set unmatched [dict create]
set pad_segments [dict create]
set pin_segments [dict create]
set near_vias [dict create]

proc judge_use {layer use density net place} {
  dict incr ::segments $layer
  if {![dict exists $::worst $layer] || $use > [lindex [dict get $::worst $layer] 0]} {
    dict set ::worst $layer [list $use $density $net $place]
  }
}

proc bar {layer} {
  if {![dict exists $::dc_limits $layer]} {
    error "the technology LEF gives no DCCURRENTDENSITY for $layer"
  }
  return [expr {$::em_derating * [dict get $::dc_limits $layer]}]
}

foreach net $supply_nets {
  set name  [$net getName]
  set scale [dict get $scales $name]
  set wires [dict create]
  set vias  [dict create]
  set pads  [dict create]

  # Special wires, vias with their cut counts, and instance supply pins
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [via_cuts $via] cut_layer cuts
        set pair "[[$via getBottomLayer] getName]/[[$via getTopLayer] getName]"
        file_box vias $pair [concat $box $cut_layer $cuts $pair]
        file_box pads [[$via getBottomLayer] getName] $box
        file_box pads [[$via getTopLayer] getName] $box
      } else {
        file_box wires [[$sbox getTechLayer] getName] $box
      }
    }
  }

  # The analysis puts a standard cell's whole current on one node in one of
  # its pin's fingers, while the cell's own layout spreads it over every
  # finger that reaches the rail (twelve on a buf_16). A finger box therefore
  # carries the summed width of its pin's fingers on that layer, and a
  # segment along it is judged at that width. Macro pins keep their own.
  foreach iterm [$net getITerms] {
    set fingers [dict create]
    set core [[[$iterm getMTerm] getMaster] isCore]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$core && [$rect dy] > [$rect dx]} {
        dict lappend fingers [$layer getName] $box
      } else {
        file_box wires [$layer getName] $box
      }
    }
    dict for {layer boxes} $fingers {
      set total 0
      foreach box $boxes {
        incr total [expr {[lindex $box 2] - [lindex $box 0]}]
      }
      foreach box $boxes {
        file_box wires $layer [concat $box $total]
      }
    }
  }

  # Pin shapes that the analysis holds at the ideal voltage carry no current
  # of their own there.
  set pin_layer {}
  set fed {}
  set leaving [dict create]
  if {[dict exists $pin_fed $name]} {
    set pin_layer [dict get $pin_fed $name]
    set pins {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $pin_layer} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }

    # A pin box inside another one is part of it.
    foreach box [lsort -unique $pins] {
      lassign $box x0 y0 x1 y1
      set covered 0
      foreach other [lsort -unique $pins] {
        lassign $other ox0 oy0 ox1 oy1
        if {$other ne $box && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend fed $box
        dict set leaving $box 0.0
      }
    }
    if {![llength $fed]} {
      stop "the ir check fed $name over pins on $pin_layer, but it has none there"
    }
  }

  # Segment currents
  set channel [open $run_dir/ir/$name.current.csv r]
  gets $channel header
  if {![string match "Node0 Layer,*,Current" $header]} {
    close $channel
    stop "$run_dir/ir/$name.current.csv: unexpected header $header"
  }
  set via_rows [dict create]
  set row_count 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      close $channel
      stop "$run_dir/ir/$name.current.csv: unread line $line"
    }
    incr row_count
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    set x0 [dbu $x0]; set y0 [dbu $y0]; set x1 [dbu $x1]; set y1 [dbu $y1]
    set current [expr {abs($current) * $scale}]

    if {$layer0 eq $layer1} {
      # Wire: the narrowest box that holds both nodes, across the flow. A
      # segment that joins two overlapping shapes takes the narrower of them.
      set horizontal [expr {abs($x1 - $x0) >= abs($y1 - $y0)}]
      set width {}
      set part_width {}
      set width_pin 0
      set part_pin 0
      foreach box [concat [candidates $wires $layer0 $x0 $y0] [candidates $wires $layer0 $x1 $y1]] {
        set first  [inside $box $x0 $y0]
        set second [inside $box $x1 $y1]
        if {!$first && !$second} continue
        lassign $box bx0 by0 bx1 by1 pin_width
        set across [expr {$horizontal ? $by1 - $by0 : $bx1 - $bx0}]
        if {$pin_width ne {} && !$horizontal} {
          set across $pin_width
        }
        set in_pin [expr {$pin_width ne {} && !$horizontal}]
        if {$first && $second} {
          if {$width eq {} || $across < $width} {
            set width $across
            set width_pin $in_pin
          }
        } elseif {$part_width eq {} || $across < $part_width} {
          set part_width $across
          set part_pin $in_pin
        }
      }
      if {$width eq {}} {
        set width $part_width
        set width_pin $part_pin
      }
      if {$width ne {} && $width_pin} {
        dict incr pin_segments $layer0
      }

      # In a via stack the analysis runs the current through the landing
      # metal of each layer, which is only a via's enclosure. Such a segment
      # is judged at the narrowest via footprint that holds it.
      if {$width eq {}} {
        foreach box [concat [candidates $pads $layer0 $x0 $y0] [candidates $pads $layer0 $x1 $y1]] {
          if {![inside $box $x0 $y0] || ![inside $box $x1 $y1]} continue
          lassign $box bx0 by0 bx1 by1
          set across [expr {$horizontal ? $by1 - $by0 : $bx1 - $bx0}]
          if {$width eq {} || $across < $width} {
            set width $across
          }
        }
        if {$width ne {}} {
          dict incr pad_segments $layer0
        }
      }
      if {$width eq {} || $width <= 0} {
        dict lappend unmatched $layer0 "$name [place_text $x0 $y0] to [place_text $x1 $y1]"
        continue
      }
      set density [expr {1000.0 * $current / [microns $width]}]
      judge_use $layer0 [expr {$density / [bar $layer0]}] $density $name \
        "[place_text $x0 $y0] to [place_text $x1 $y1], [format %.2f [microns $width]] um wide"
      if {$layer0 eq $pin_layer} {
        foreach box $fed {
          if {[inside $box $x0 $y0] != [inside $box $x1 $y1]} {
            dict set leaving $box [expr {[dict get $leaving $box] + $current}]
          }
        }
      }
      continue
    }

    # Via: the via between the two layers that holds a node, nearest first.
    set found {}
    foreach point [list [list $x0 $y0] [list $x1 $y1]] {
      lassign $point x y
      foreach via [concat [candidates $vias "$layer0/$layer1" $x $y] [candidates $vias "$layer1/$layer0" $x $y]] {
        if {![inside [lrange $via 0 3] $x $y]} continue
        lassign $via bx0 by0 bx1 by1
        set distance [expr {abs(($bx0 + $bx1) / 2 - $x) + abs(($by0 + $by1) / 2 - $y)}]
        if {$found eq {} || $distance < [lindex $found 0]} {
          set found [list $distance $via]
        }
      }
      if {$found ne {}} break
    }

    # Where the analysis puts a via's nodes on each layer's own grid, neither
    # node need lie on the via: the nearest via within the span of the two
    # nodes, with a grid pitch of slack, is taken.
    if {$found eq {}} {
      set slack [expr {10 * $units}]
      set x_low [expr {min($x0, $x1) - $slack}]
      set x_high [expr {max($x0, $x1) + $slack}]
      set y_low [expr {min($y0, $y1) - $slack}]
      set y_high [expr {max($y0, $y1) + $slack}]
      set middle_x [expr {($x0 + $x1) / 2}]
      set middle_y [expr {($y0 + $y1) / 2}]
      set seen {}
      foreach bin_x [list $x_low $middle_x $x_high] {
        foreach bin_y [list $y_low $middle_y $y_high] {
          foreach via [concat [candidates $vias "$layer0/$layer1" $bin_x $bin_y] [candidates $vias "$layer1/$layer0" $bin_x $bin_y]] {
            if {$via in $seen} continue
            lappend seen $via
            lassign $via bx0 by0 bx1 by1
            if {$bx1 < $x_low || $bx0 > $x_high || $by1 < $y_low || $by0 > $y_high} continue
            set distance [expr {abs(($bx0 + $bx1) / 2 - $middle_x) + abs(($by0 + $by1) / 2 - $middle_y)}]
            if {$found eq {} || $distance < [lindex $found 0]} {
              set found [list $distance $via]
            }
          }
        }
      }
      if {$found ne {}} {
        dict incr near_vias "$layer0/$layer1"
      }
    }
    if {$found eq {}} {
      dict lappend unmatched "$layer0/$layer1" "$name [place_text $x0 $y0] to [place_text $x1 $y1]"
      continue
    }
    set via [lindex $found 1]
    dict lappend via_rows $via $current
  }
  close $channel
  if {!$row_count} {
    stop "$run_dir/ir/$name.current.csv holds no segment"
  }

  # The analysis can split one via into several resistors, so the worst of
  # them stands for its share of the cuts.
  dict for {via currents} $via_rows {
    lassign $via bx0 by0 bx1 by1 cut_layer cuts
    set per_cut [expr {1000.0 * [tcl::mathfunc::max {*}$currents] * [llength $currents] / $cuts}]
    judge_use $cut_layer [expr {$per_cut / [bar $cut_layer]}] $per_cut $name \
      "[place_text [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}]], $cuts cuts"
  }

  # Fed shapes: all the current that leaves one, by its vias or by wires of
  # its layer that cross its edge, can pass any cross-section of it, so that
  # sum over its narrow side bounds its density wherever the feed points lie.
  if {$pin_layer ne {}} {
    dict for {via currents} $via_rows {
      lassign $via bx0 by0 bx1 by1 cut_layer cuts pair
      if {$pin_layer ni [split $pair /]} continue
      set x [expr {($bx0 + $bx1) / 2}]
      set y [expr {($by0 + $by1) / 2}]
      foreach box $fed {
        if {[inside $box $x $y]} {
          foreach current $currents {
            dict set leaving $box [expr {[dict get $leaving $box] + $current}]
          }
          break
        }
      }
    }
    dict for {box current} $leaving {
      lassign $box bx0 by0 bx1 by1
      set width [expr {min($bx1 - $bx0, $by1 - $by0)}]
      set density [expr {1000.0 * $current / [microns $width]}]
      judge_use "$pin_layer fed" [expr {$density / [bar $pin_layer]}] $density $name \
        "shape [place_text $bx0 $by0] to [place_text $bx1 $by1], [format %.2f [microns $width]] um wide"
    }
    note "fed        $name: [llength $fed] pin shapes on $pin_layer are the analysis's ideal feed"
  }
  utl::info FLW 201 "$name: $row_count segments read"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
dict for {pair count} $near_vias {
  note "near       $count segments between $pair have neither node on a via and take the nearest one"
}
if {!$same_db} {
  verdict FAIL inputs "the sign-off run read $run_db ($run_hash), not $db_file ($db_hash)"
} else {
  verdict PASS inputs "the sign-off run read this database ($run_db, sha256 [string range $db_hash 0 11])"
}

# Layers bottom up, with the vias left unmatched between two layers under
# the lower one.
proc layer_order {layer} {
  set object [$::tech findLayer [lindex [split [lindex $layer 0] /] 0]]
  return [expr {2 * [$object getNumber] + ([llength $layer] > 1 || [string match */* $layer])}]
}

set layers [lsort -command {apply {{a b} {expr {[layer_order $a] - [layer_order $b]}}}} \
  [lsort -unique [concat [dict keys $worst] [dict keys $unmatched]]]]
foreach layer $layers {
  set base [lindex $layer 0]
  if {[dict exists $unmatched $layer]} {
    set missed [dict get $unmatched $layer]
    verdict FAIL $layer "cannot judge [llength $missed] segments without a shape, such as [lindex $missed 0]"
    continue
  }
  lassign [dict get $worst $layer] use density net place
  if {[[$tech findLayer $base] getType] eq "CUT"} {
    set unit  "mA a cut"
    set count "[dict get $segments $layer] vias"
  } elseif {[llength $layer] > 1} {
    set unit  "mA/um"
    set count "[dict get $segments $layer] fed shapes"
  } else {
    set unit  "mA/um"
    set count "[dict get $segments $layer] segments"
  }
  if {[dict exists $pad_segments $base] && [llength $layer] == 1} {
    append count ", [dict get $pad_segments $base] of them on via landings"
  }
  if {[dict exists $pin_segments $base] && [llength $layer] == 1} {
    append count ", [dict get $pin_segments $base] of them in cell pin fingers"
  }
  set text [format "%.3f %s of %.3f (%.0f%%), %s at %s; %s" \
    $density $unit [bar $base] [expr {100.0 * $use}] $net $place $count]
  verdict [expr {$use <= 1.0 ? "PASS" : "FAIL"}] $layer $text
}
if {![llength $layers]} {
  verdict FAIL layers "no segment judged"
}

note "em: [expr {$failed ? "FAIL" : "PASS"}]"
write_report
if {$failed} {
  exit 1
}
