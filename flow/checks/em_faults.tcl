# ----------------------------------------------------------------------------
# em_faults.tcl : broken inputs for the electromigration check
# ----------------------------------------------------------------------------
# FAULT, SOURCE_DB, SOURCE_RUN and FAULT_DIR come from the environment. Each
# fault writes a database or a sign-off run folder under FAULT_DIR, on which
# em.tcl must fail.
set fault     $::env(FAULT)
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir

switch $fault {
  narrow_rail {
    # every VSS followpin cut to an eighth of its width about its centre
    # line, since the partition's rails run at a quarter of the bar
    read_db $::env(SOURCE_DB)
    set count 0
    foreach swire [[[ord::get_db_block] findNet VSS] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getWireShapeType] ne "FOLLOWPIN"} continue
        set margin [expr {7 * ([$sbox yMax] - [$sbox yMin]) / 16}]
        odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr {[$sbox yMin] + $margin}] \
          [$sbox xMax] [expr {[$sbox yMax] - $margin}] FOLLOWPIN
        odb::dbSBox_destroy $sbox
        incr count
      }
    }
    if {!$count} {
      utl::error FLW 210 "no VSS followpin to narrow"
    }
    write_db $fault_dir/em_narrow_rail.odb
    utl::info FLW 211 "break: $count VSS followpins at an eighth of their width in $fault_dir/em_narrow_rail.odb"
  }
  no_vss {
    # the run folder without the VSS segment currents
    set run $fault_dir/em_no_vss
    file delete -force $run
    file mkdir $run/ir
    file link -symbolic $run/report.json [file normalize $::env(SOURCE_RUN)/report.json]
    foreach file [glob -directory $::env(SOURCE_RUN)/ir *.current.csv *.log] {
      if {[file tail $file] eq "VSS.current.csv"} continue
      file link -symbolic $run/ir/[file tail $file] [file normalize $file]
    }
    utl::info FLW 212 "break: $run holds no VSS.current.csv"
  }
  stray_segment {
    # one VDD segment on Metal1 outside the die, where no shape lies
    set run $fault_dir/em_stray_segment
    file delete -force $run
    file mkdir $run/ir
    file link -symbolic $run/report.json [file normalize $::env(SOURCE_RUN)/report.json]
    foreach file [glob -directory $::env(SOURCE_RUN)/ir *.current.csv *.log] {
      if {[file tail $file] eq "VDD.current.csv"} continue
      file link -symbolic $run/ir/[file tail $file] [file normalize $file]
    }
    file copy $::env(SOURCE_RUN)/ir/VDD.current.csv $run/ir/VDD.current.csv
    set channel [open $run/ir/VDD.current.csv a]
    puts $channel "Metal1,-5.0000,-5.0000,Metal1,-4.0000,-5.0000,1.000e-06"
    close $channel
    utl::info FLW 214 "break: $run/ir/VDD.current.csv has a segment outside the die"
  }
  default {
    utl::error FLW 213 "unknown fault $fault"
  }
}
