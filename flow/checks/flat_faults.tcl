# ----------------------------------------------------------------------------
# flat_faults.tcl : broken inputs for the flat die and IR checks
# ----------------------------------------------------------------------------
# Each fault writes a broken copy of one input, and for the flat IR check
# a file of its sources.

set fault     $::env(FAULT)
set source_db $::env(SOURCE_DB)
set out_db    $::env(OUT_DB)
set shift     30000
set sources   {}

read_db $source_db
set block [ord::get_db_block]

switch $fault {
  name_clash {
    # A top cell that already holds a partition cell's flat name
    set channel_database [odb::dbDatabase_create]
    odb::read_db $channel_database $::env(CHANNEL_DB)
    set channel_inst [lindex [[[$channel_database getChip] getBlock] getInsts] 0]
    set master [[ord::get_db] findMaster [[$channel_inst getMaster] getName]]
    odb::dbInst_create $block $master u_chan2/[$channel_inst getName]
  }
  floating_supply {
    # A partition cell whose VDD pin is on no net
    foreach inst [$block getInsts] {
      if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
      set iterm [$inst findITerm VDD]
      if {$iterm ne "NULL"} break
    }
    $iterm disconnect
    utl::info FLW 440 "[$inst getName]/VDD disconnected"
  }
  north_taps {
    # The die fed from its south taps alone
    set die_top [[$block getDieArea] yMax]
    foreach name {VDD VSS} {
      foreach bpin [[$block findBTerm $name] getBPins] {
        if {[[lindex [$bpin getBoxes] 0] yMax] == $die_top} {
          odb::dbBPin_destroy $bpin
        }
      }
    }
  }
  off_grid {
    # Every tap moved out, whole stub and all, to 30 um beyond the die edge
    # that it sits on
    foreach name {VDD VSS} {
      foreach bpin [[$block findBTerm $name] getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$y2 == [[$block getDieArea] yMax]} {
          set step [expr {$y2 - $y1 + $shift}]
        } else {
          set step [expr {-($y2 - $y1 + $shift)}]
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}]
      }
    }
  }
  off_grid_points {
    # A feed point at each tap, 30 um out beyond the die edge
    set die_top [[$block getDieArea] yMax]
    foreach name {VDD VSS} {
      set points {}
      foreach bpin [[$block findBTerm $name] getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMax] == $die_top ? $die_top + $shift : -$shift) / 1000.0}]
        lappend points [format {["TopMetal2", %.3f, %.3f]} $x $y]
      }
      lappend sources "sources.$name = \[[join $points {, }]\]"
    }
  }
  missing_instance {
    # A partition cell missing from the flat die
    foreach inst [$block getInsts] {
      if {[string match u_chan1/* [$inst getName]] && [llength [$inst getITerms]] > 2} break
    }
    utl::info FLW 443 "[$inst getName] removed"
    odb::dbInst_destroy $inst
  }
  unlisted_cell {
    # A logic cell that no power table lists
    odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] unlisted_inverter
  }
  default {
    utl::error FLW 441 "unknown fault $fault"
  }
}

file mkdir [file dirname $out_db]
write_db $out_db

# Sources for the flat IR check, in the form of the sign-off configuration.
# A file without them feeds the die at its taps.
if {[info exists ::env(OUT_CONFIG)]} {
  set channel [open $::env(OUT_CONFIG) w]
  puts $channel "# $fault : sources for the flat IR check, written by flat_faults.tcl"
  if {[llength $sources]} {
    puts $channel "\[power\]"
    puts $channel [join $sources \n]
  }
  close $channel
}
utl::info FLW 442 "fault $fault written to $out_db"
