# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis against the slow corner
# ----------------------------------------------------------------------------
yosys -import
source flow/scripts/common.tcl

set cell_liberty [lindex [liberty_files slow] 0]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach file [liberty_files slow] {
  read_liberty -lib $file
}
read_slang -D SYNTHESIS --top $top_module {*}$rtl_files
hierarchy -check -top $top_module

# ----------------------------------------------------------------------------
# Coarse
# ----------------------------------------------------------------------------
# Carry chains are mapped to Kogge-Stone adders, since the slow corner leaves
# little time for a ripple carry in the 16-bit saturating add.
set synth_args [list -top $top_module -flatten -extra-map +/choices/kogge-stone.v]

synth {*}$synth_args -run :fine
chformal -remove
delete t:\$print
tee -o $report_dir/1_synth_coarse.txt stat

# ----------------------------------------------------------------------------
# Fine
# ----------------------------------------------------------------------------
synth {*}$synth_args -run fine:check -noabc
opt -purge

# Registers take the name of the net they drive, one bit each, so that the
# netlist reads like the RTL in equivalence and crossing reports.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*DLATCH*

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell [concat $dont_use_cells sg13g2_sdf*] {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_liberty {*}$dont_use_args
opt
setundef -zero

set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.010"
close $channel

# ABC maps against the clock period with the level's own script. No
# buffering here, because placement repairs fanout with real wire loads.
abc -liberty $cell_liberty {*}$dont_use_args -constr $constraints -D $clock_period_ps \
  -script $abc_script

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------
tee -o $report_dir/1_synth_check.txt check -assert -mapped
set stat_args {}
foreach file [liberty_files slow] {
  lappend stat_args -liberty $file
}
tee -o $report_dir/1_synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.partial
file rename -force $build_dir/1_synth.v.partial $build_dir/1_synth.v
