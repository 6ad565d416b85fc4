# ----------------------------------------------------------------------------
# cts.tcl : clock tree, trunk rule and timing repair
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
source flow/scripts/clock.tcl
source flow/scripts/channel.tcl
source flow/checks/sdc.tcl
source flow/checks/macros.tcl
source flow/checks/supply.tcl
set_thread_count $threads

read_db $build_dir/5_place.odb
read_libraries {slow fast}
set_dont_use $dont_use_cells
set_parasitic_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

read_sdc_checked [sdc_file $flow_mode]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off the net here and
# hung on leaves of the register tree once it is built. A hardened block's
# clock pin goes on the trunk instead.
set macro_clock_pins {}
set block_clock_pins {}
foreach port $clock_ports {
  foreach iterm [detach_macro_clock_pins $port] {
    if {[[[$iterm getInst] getMaster] getName] in $blocks} {
      lappend block_clock_pins $iterm
    } else {
      dict lappend macro_clock_pins $port $iterm
    }
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A partition's spine gives each band a root in the east channel. The top's
# H-tree feeds the partitions' clock pins, and its balance counts each
# partition's own insertion from the slow view.
set root_cell [lindex $cts_buffers end]
if {$clock_spine eq "bands"} {
  set tree_nets [build_band_spine clk_core $root_cell]
} else {
  set tree_nets [build_trunk_tree clk_core $root_cell $block_clock_pins $trunk_height]
  foreach iterm $block_clock_pins {
    set master [[[$iterm getInst] getMaster] getName]
    set latency [block_clock_latency build/$master/views/${master}_slow.lib [[$iterm getMTerm] getName]]
    dict set ::block_latency "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $latency
    utl::info FLW 72 [format "%s/%s: %.3f ns of insertion in its slow view" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $latency]
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# One tree grows from each root, one below each clock gate, and one from
# each other clock's pin. The tree builder finds no layout for its
# dummy-load inverter here (CTS-0118), so the trees are balanced without
# dummy loads.
lappend tree_nets {*}[gated_nets clk_core]
foreach port [lrange $clock_ports 1 end] {
  lappend tree_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName] {*}[gated_nets $port]
}
utl::info FLW 79 "[llength $tree_nets] nets get a tree"

repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets] \
  -root_buf $root_cell -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_leaf_size \
  -sink_clustering_max_diameter $cts_leaf_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -dont_use_dummy_load -repair_clock_nets

release_spine

dict for {port iterms} $macro_clock_pins {
  attach_macro_clock_pins $port $iterms $cts_leaf_size $cts_leaf_diameter [expr {$clock_spine eq "bands"}]
}

# ----------------------------------------------------------------------------
# Channel repeaters
# ----------------------------------------------------------------------------
# Signal nets cross the partition's macros too, so their repeaters go in
# once the tree is built, ahead of every repair.
if {$clock_spine eq "bands"} {
  insert_channel_repeaters {*}$channel_buffers $channel_depth
}

# ----------------------------------------------------------------------------
# Group balance
# ----------------------------------------------------------------------------
raise_clock_gates clk_core $cts_leaf_size
balance_clock_groups clk_core $cts_delay_buffer $cts_balance_tolerance $cts_balance_rounds


# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# The trunk is routed at twice the width and twice the spacing of each
# layer that the detailed router may use: in a partition the nets from the
# clock pin to the first branch, at the top the whole H-tree and each other
# clock's first level. Metal1 is in the rule too, because the router takes
# it to reach a buffer placed beside a partition pin (run T10). The rule is
# set after the balance, whose buffers on the H-tree split its nets.
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach layer [routing_layer_names $route_layers] {
  set object [$tech findLayer $layer]
  lappend widths   $layer [expr {2.0 * [$object getWidth] / $units}]
  lappend spacings $layer [expr {2.0 * [$object getSpacing] / $units}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set rule_nets [rule_nets clk_core]
foreach port [lrange $clock_ports 1 end] {
  lappend rule_nets {*}[trunk_nets $port]
}
foreach net $rule_nets {
  assign_ndr -ndr clock_trunk -net $net
  utl::info FLW 80 "trunk rule on $net"
}

estimate_parasitics -placement
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which only
# exists once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc_checked [sdc_file $flow_mode]
estimate_parasitics -placement

set_max_transition $max_data_slew [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 \
  -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage_timing $report_dir/6_1_cts_timing.txt
report_clock_tree clk_core $report_dir/6_1_cts_clock.txt

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------
check_macros $macro_orients
check_supply {VDD VSS}
write_stage_db $build_dir/6_1_cts.odb
