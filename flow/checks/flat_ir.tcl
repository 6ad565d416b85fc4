# ----------------------------------------------------------------------------
# flat_ir.tcl : static IR drop of the flat die from its taps
# ----------------------------------------------------------------------------
package require json
source flow/scripts/common.tcl
set_thread_count $threads

# The flat die holds the partitions' own cells, so no partition view is read.
set blocks {}

set flat_db    $::env(FLAT_DB)
set report_dir [file dirname $flat_db]

# The limit is 2% of the supply at 1.25 times the peak workload power.
set power_scale   1.25
set drop_share    0.02
set taps_per_net  6
set tap_layer     TopMetal2

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL  $message"
}

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------
# Every cell draws 1.25 times its own power in its level's sign-off run:
# the top's cells from the top's run, and each partition's cells from the
# partition's run, taken at u_chan0 under the peak workload. A global
# activity is no substitute, because it clocks every flop through its clock
# gate at the full rate, which draws more than the target at zero data
# activity (234.78 mW at slow on run T17, against 229.78 mW).
proc read_report {run} {
  set file $run/report.json
  if {![file exists $file]} {
    utl::error FLW 420 "$file does not exist"
  }
  set channel [open $file r]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report figures power_mw]} {
    utl::error FLW 421 "$file gives no power_mw"
  }
  return [dict get $report figures power_mw]
}

proc read_instances {run} {
  set file $run/power/instances.tsv
  if {![file exists $file]} {
    utl::error FLW 422 "$file does not exist"
  }
  set channel [open $file r]
  gets $channel header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    utl::error FLW 423 "$file does not start with an instance and total_w header"
  }
  set watts [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set power  [lindex $fields end]
    if {![string is double -strict $power]} {
      utl::error FLW 424 "$file: unreadable line: $line"
    }
    dict set watts [lindex $fields 0] $power
  }
  close $channel
  if {![dict size $watts]} {
    utl::error FLW 425 "$file lists no instance"
  }
  return $watts
}

proc total_mw {watts} {
  set total 0.0
  foreach power [dict values $watts] {
    set total [expr {$total + $power}]
  }
  return [expr {1000.0 * $total}]
}

set channel_run   $::env(CHANNEL_POWER_RUN)
set top_run       $::env(TOP_POWER_RUN)
set channel_watts [read_instances $channel_run]
set top_watts     [dict filter [read_instances $top_run] script {name power} {
  expr {![regexp {^u_chan[0-9]+$} $name]}
}]
set channel_mw    [total_mw $channel_watts]
set top_mw        [total_mw $top_watts]
set top_run_mw    [read_report $top_run]
set target_mw     [expr {$power_scale * ($top_mw + $partition_count * $channel_mw)}]

puts [format "%-16s %10s   %s" power mW source]
puts [format "%-16s %10.2f   %s" partition $channel_mw $channel_run/power/instances.tsv]
puts [format "%-16s %10.2f   %s" "top run" $top_run_mw $top_run/report.json]
puts [format "%-16s %10.2f   %s" "top own" $top_mw $top_run/power/instances.tsv]
puts [format "%-16s %10.2f   %.2f x (%.2f + %d x %.2f)" "die target" $target_mw \
  $power_scale $top_mw $partition_count $channel_mw]

# The tables must add up to the runs' own figures.
foreach {label table_mw run_mw} [list partition $channel_mw [read_report $channel_run] \
                                      "top run" [expr {$top_mw + $partition_count * $channel_mw}] $top_run_mw] {
  if {abs($table_mw / $run_mw - 1.0) > 0.001} {
    utl::error FLW 426 [format "%s: instance table gives %.3f mW, report %.3f mW" $label $table_mw $run_mw]
  }
}

# ----------------------------------------------------------------------------
# Flat die
# ----------------------------------------------------------------------------
if {![file exists $flat_db]} {
  utl::error FLW 427 "$flat_db does not exist"
}
read_db $flat_db
read_libraries typ
read_sdc [sdc_file func]
set block [ord::get_db_block]

set supply_volts [sta::OperatingConditions_voltage [sta::default_operating_conditions]]
set drop_limit_mv [expr {1000.0 * $drop_share * $supply_volts}]

# ----------------------------------------------------------------------------
# Grid resistance
# ----------------------------------------------------------------------------
# The flow's databases carry the platform's signal-wire correlation values,
# with Metal1 at ten times its sheet resistance and every via at a tenth of
# its own. The grid takes the kit's technology LEF values instead, as the
# sign-off IR check does.
set kit_lef      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set kit_database [odb::dbDatabase_create]
odb::read_lef $kit_database $kit_lef
set kit_tech     [$kit_database getTech]

puts [format "%-10s %12s %12s" layer database kit]
foreach layer [[ord::get_db_tech] getLayers] {
  set kit_layer [$kit_tech findLayer [$layer getName]]
  if {$kit_layer eq "NULL" || [$kit_layer getResistance] <= 0} continue
  set unit [expr {[$layer getType] eq "CUT" ? "ohm per cut" : "ohm per square"}]
  puts [format "%-10s %12.4f %12.4f   %s" [$layer getName] [$layer getResistance] [$kit_layer getResistance] $unit]
  $layer setResistance [$kit_layer getResistance]
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
# Every listed instance must be found in the flat die, once per partition.
# An instance that no table lists must be a physical cell without signal
# pins (filler, tap, decap).
set scene    [sta::cmd_scene]
set groups   [dict create]
set matched  [dict create]
set unlisted [dict create]
foreach inst [$block getInsts] {
  set name  [string map {\\ {}} [$inst getName]]
  set group top
  set table $top_watts
  set key   $name
  if {[regexp {^(u_chan[0-9]+)/(.*)$} $name -> group key]} {
    set table $channel_watts
  }
  if {![dict exists $table $key]} {
    set signal 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {$signal} {
      fail "$name has signal pins and no power figure"
    }
    dict incr unlisted [[$inst getMaster] getName]
    continue
  }
  set watts [expr {$power_scale * [dict get $table $key]}]
  psm::set_inst_power $inst $scene $watts
  dict incr matched $group
  if {![dict exists $groups $group]} {
    dict set groups $group 0.0
  }
  dict set groups $group [expr {[dict get $groups $group] + 1000.0 * $watts}]
}

set partitions [lsearch -all -inline -regexp [dict keys $groups] {^u_chan}]
if {[llength $partitions] != $partition_count} {
  fail "the flat die holds [llength $partitions] partitions, $partition_count expected"
}
foreach group [concat top $partitions] {
  set listed [dict size [expr {$group eq "top" ? $top_watts : $channel_watts}]]
  set found  [expr {[dict exists $matched $group] ? [dict get $matched $group] : 0}]
  if {$found != $listed} {
    fail "$group holds $found of the $listed instances in its power table"
  }
}

set die_mw 0.0
puts [format "%-16s %10s %10s" group instances mW]
foreach group [lsort [dict keys $groups]] {
  puts [format "%-16s %10d %10.2f" $group [dict get $matched $group] [dict get $groups $group]]
  set die_mw [expr {$die_mw + [dict get $groups $group]}]
}
puts [format "%-16s %10d" unlisted [tcl::mathop::+ 0 {*}[dict values $unlisted]]]
dict for {master count} $unlisted {
  puts [format "  %-30s %8d" $master $count]
}
if {abs($die_mw / $target_mw - 1.0) > 0.001} {
  utl::error FLW 429 [format "instance power adds up to %.2f mW, not the target %.2f mW" $die_mw $target_mw]
}
utl::info FLW 430 [format "instance power of both sign-off runs x %.2f: die %.2f mW at %.2f V (target %.2f mW)" \
  $power_scale $die_mw $supply_volts $target_mw]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The feed points are the ones that the top's sign-off configuration and the
# files that it includes name. A net without them is fed at its block pins,
# as in sign-off. Either way every source must lie on a tap and on a
# TopMetal2 wire of its net, because analyze_power_grid moves a point that
# misses the grid to the nearest node, and makes up a bump array of its own
# for pins that miss it, instead of stopping.
set read_sources {
import sys, tomllib
def sources(path):
    with open(path, "rb") as file:
        data = tomllib.load(file)
    found = dict(data.get("power", {}).get("sources", {}))
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found.update(sources(name))
    return found
for net, points in sources(sys.argv[1]).items():
    for layer, x, y in points:
        print(net, layer, x, y)
}
set signoff_config $::env(SIGNOFF_CONFIG)
if {[catch {exec python3 -c $read_sources $signoff_config} source_lines]} {
  utl::error FLW 434 "cannot read the sources of $signoff_config: [lindex [split $source_lines \n] end]"
}
set configured [dict create]
foreach {net_name layer x y} $source_lines {
  dict lappend configured $net_name [list $layer $x $y]
}

set source_size  1.0

proc touches {box x1 y1 x2 y2} {
  return [expr {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1}]
}

proc on_wire {net x1 y1 x2 y2} {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::tap_layer} continue
      if {[touches $wire $x1 $y1 $x2 $y2]} {
        return 1
      }
    }
  }
  return 0
}

proc tap_at {net x1 y1 x2 y2} {
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[touches $box $x1 $y1 $x2 $y2]} {
          return $bpin
        }
      }
    }
  }
  return {}
}

proc check_source {net kind layer x1 y1 x2 y2} {
  set centre [format "(%.2f, %.2f)" [expr {($x1 + $x2) / 2000.0}] [expr {($y1 + $y2) / 2000.0}]]
  set wire   [on_wire $net $x1 $y1 $x2 $y2]
  set tap    [tap_at $net $x1 $y1 $x2 $y2]
  puts [format "%-6s %-6s %-10s %-20s %-5s %s" [$net getName] $kind $layer $centre \
    [expr {$wire ? "on" : "off"}] [expr {$tap ne {} ? "yes" : "no"}]]
  if {$layer ne $::tap_layer} {
    fail "[$net getName] source at $centre is on $layer"
  } elseif {!$wire} {
    fail "[$net getName] source at $centre is off the grid"
  } elseif {$tap eq {}} {
    fail "[$net getName] source at $centre is on no tap"
  }
  return $tap
}

set source_options [dict create]
puts [format "%-6s %-6s %-10s %-20s %-5s %s" net source layer "centre (um)" grid tap]
foreach net_name {VDD VSS} {
  set net  [$block findNet $net_name]
  set taps {}
  if {[dict exists $configured $net_name]} {
    set volts       [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set source_file $report_dir/flat_ir_$net_name.vsrc
    set channel     [open $source_file w]
    foreach point [dict get $configured $net_name] {
      lassign $point layer x y
      set x1 [expr {round(1000 * $x)}]
      set y1 [expr {round(1000 * $y)}]
      lappend taps [check_source $net point $layer $x1 $y1 $x1 $y1]
      puts $channel [format "%.3f,%.3f,%.3f,%.4f" $x $y $source_size $volts]
    }
    close $channel
    dict set source_options $net_name [list -vsrc $source_file]
  } else {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend taps [check_source $net pin [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set source_options $net_name {}
  }
  set fed [llength [lsort -unique [lsearch -all -inline -not $taps {}]]]
  if {[llength $taps] != $taps_per_net || $fed != $taps_per_net} {
    fail "$net_name has [llength $taps] sources on $fed taps, $taps_per_net expected"
  }
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
proc report_value {text label} {
  if {![regexp -line "^$label\\s*:\\s*(\\S+)" $text -> value] || ![string is double -strict $value]} {
    return {}
  }
  return $value
}

set results {}
foreach net_name {VDD VSS} {
  set voltage_file $report_dir/flat_ir_$net_name.csv
  file delete $voltage_file
  set command [list analyze_power_grid -net $net_name -voltage_file $voltage_file {*}[dict get $source_options $net_name]]
  if {[catch {tee -variable psm_text $command} message]} {
    fail "analyze_power_grid -net $net_name did not solve: [lindex [split $message \n] 0]"
    continue
  }
  if {[regexp {PSM-007[123]} $psm_text]} {
    fail "analyze_power_grid -net $net_name made up its own sources"
    continue
  }

  set supply    [report_value $psm_text "Supply voltage"]
  set worst     [report_value $psm_text "Worstcase IR drop"]
  set psm_power [report_value $psm_text "Total power"]
  if {$supply eq {} || $worst eq {} || $psm_power eq {}} {
    fail "analyze_power_grid -net $net_name printed no supply, worst drop or total power"
    continue
  }
  if {abs(1000.0 * $psm_power / $die_mw - 1.0) > 0.01} {
    fail [format "%s analysis drew %.2f mW, not the die's %.2f mW" $net_name [expr {1000.0 * $psm_power}] $die_mw]
  }

  # Worst terminal of the die, of each partition and of the top's own cells
  if {![file exists $voltage_file]} {
    fail "analyze_power_grid -net $net_name wrote no $voltage_file"
    continue
  }
  set channel [open $voltage_file r]
  gets $channel header
  set worst_at [dict create]
  set lines 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      close $channel
      utl::error FLW 431 "$voltage_file: unreadable line: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    set group top
    regexp {^(u_chan[0-9]+)/} $instance -> group
    foreach key [list die $group] {
      if {![dict exists $worst_at $key] || $drop > [lindex [dict get $worst_at $key] 0]} {
        dict set worst_at $key [list $drop $instance $x $y]
      }
    }
    incr lines
  }
  close $channel
  if {!$lines} {
    fail "$voltage_file lists no terminal"
    continue
  }

  # The worst node is printed to three digits only, so the larger of it and
  # the worst terminal is judged.
  set worst_mv [expr {max(1000.0 * $worst, 1000.0 * [lindex [dict get $worst_at die] 0])}]
  dict set results $net_name $worst_mv
  puts [format "%-6s %-9s %9s %10s %10s   %s" net where "drop (mV)" "x (um)" "y (um)" instance]
  puts [format "%-6s %-9s %9.2f %10s %10s   %s" $net_name grid [expr {1000.0 * $worst}] - - "worst node of analyze_power_grid"]
  foreach key [concat die [lsort [lsearch -all -inline -not [dict keys $worst_at] die]]] {
    lassign [dict get $worst_at $key] drop instance x y
    puts [format "%-6s %-9s %9.2f %10.2f %10.2f   %s" $net_name $key [expr {1000.0 * $drop}] $x $y $instance]
  }
  if {$worst_mv > $drop_limit_mv} {
    fail [format "%s drops %.2f mV, above %.1f mV" $net_name $worst_mv $drop_limit_mv]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
  utl::error FLW 432 "flat IR check fails: [join $failures {; }]"
}
utl::info FLW 433 [format "flat IR drop VDD %.2f mV, VSS %.2f mV, within %.1f mV at %.2f mW" \
  [dict get $results VDD] [dict get $results VSS] $drop_limit_mv $die_mw]
