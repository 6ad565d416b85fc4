# ----------------------------------------------------------------------------
# names.tcl : instance and net names that Verilog can read
# ----------------------------------------------------------------------------

# write_verilog escapes a name that holds a special character, but writes
# one that begins with a digit as it is, and no Verilog reader takes that.
proc check_verilog_names {} {
  set block [ord::get_db_block]
  set bad {}
  foreach inst [$block getInsts] {
    if {[regexp {^[0-9$]} [$inst getName]]} {
      lappend bad "instance [$inst getName]"
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^[0-9$]} [$net getName]]} {
      lappend bad "net [$net getName]"
    }
  }
  foreach name [lrange $bad 0 9] {
    puts "names: $name"
  }
  if {[llength $bad]} {
    utl::error FLW 155 "[llength $bad] instance and net names begin with a digit or a dollar sign, and the netlist would not read back"
  }
  utl::info FLW 156 "every instance and net name can be written to Verilog as it is"
}
