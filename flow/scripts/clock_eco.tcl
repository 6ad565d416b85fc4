# ----------------------------------------------------------------------------
# clock_eco.tcl : clock branch moves on the routed database
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/clock.tcl
source flow/scripts/eco_route.tcl
source flow/checks/sdc.tcl
source flow/checks/supply.tcl
set_thread_count $::env(ROUTE_THREADS)

# A round reads the database and parasitics that the Makefile names.
set source $::env(CLOCK_SOURCE)
set target $::env(CLOCK_TARGET)
read_db $build_dir/$source.odb
read_libraries slow
set_dont_use $dont_use_cells
set_parasitic_estimates

set ::clock_tree_built 1
read_sdc_checked [sdc_file $flow_mode]
read_corner_spefs slow $build_dir/$::env(CLOCK_SPEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fanout_limit 8
set repeater_cell [lindex $cts_buffers 1]
set report {}

# ----------------------------------------------------------------------------
# Tree model
# ----------------------------------------------------------------------------
# Every net of each clock tree with its group (the clock gate above it, or
# the free-running clock), its driver's arrival and place, and whether it
# may take new loads. Only a clock buffer's net takes them, and never a
# trunk net or a net into a hardened block. Every decision below uses these
# routed figures, because an edit takes the moved net's parasitics away.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_sink {inst} {
  if {[is_clock_gate $inst] || [[$inst getMaster] getName] in $::blocks} {
    return 0
  }
  return [expr {([$inst isBlock] && [[$inst getMaster] getName] ni $::blocks)
                || [[$inst getMaster] isSequential]}]
}

proc is_branch {inst} {
  return [expr {[is_clock_buffer $inst] || [is_clock_gate $inst]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc read_tree {port} {
  set block [ord::get_db_block]
  set rule [concat [rule_nets $port] [trunk_nets $port]]
  set root [[$block findBTerm $port] getNet]
  set pending [list [list $root $port 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net group depth
    set pending [lrange $pending 1 end]
    set driver [$net getFirstOutput]
    # A delay chain is built for its own load, so its nets take no moved
    # pins: in T22 three sinks moved 150 to 210 um onto an ECO delay net and
    # left the tree with 197 ps of clock-pin slew at typical.
    set open [expr {$driver ne "NULL" && [is_clock_buffer [$driver getInst]] && [$net getName] ni $rule
                    && ![regexp {^clock(_eco)?_delay} [[$driver getInst] getName]]}]
    set arrival 0.0
    set place {0 0}
    if {$driver ne "NULL"} {
      set arrival [pin_arrival [pin_name $driver]]
      set place [location [$driver getInst]]
    }
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set pin [get_pins [pin_name $iterm]]
      dict set ::pins [pin_name $iterm] [dict create depth $depth \
        arrival [get_property $pin arrival_max_rise] early_arrival [get_property $pin arrival_min_rise] \
        slew [get_property $pin slew_max_rise]]
      if {[$inst isBlock] && [[$inst getMaster] getName] in $::blocks} {
        set open 0
      } elseif {[is_clock_buffer $inst]} {
        lappend pending [list [output_net $inst] $group [expr {$depth + 1}]]
      } elseif {[is_clock_gate $inst]} {
        lappend pending [list [output_net $inst] [$inst getName] [expr {$depth + 1}]]
      }
    }
    $net setSigType CLOCK
    dict set ::nets [$net getName] [dict create port $port group $group open $open \
      rule [expr {[$net getName] in $rule}] arrival $arrival routed $arrival place $place \
      loads [llength [loads $net]]]
  }
}

# Delay that this round's moves above a net have added to it. The pins and
# the branch ends below it still carry their routed arrivals.
proc net_shift {name} {
  if {![dict exists $::nets $name]} {
    return 0.0
  }
  return [expr {[dict get $::nets $name arrival] - [dict get $::nets $name routed]}]
}

# Latest and earliest sink arrival below a load pin, with the delay that
# this round's edits have added above each sink.
proc below {iterm} {
  set name [pin_name $iterm]
  set inst [$iterm getInst]
  set late -1e9
  set early 1e9
  if {[is_branch $inst]} {
    foreach load [loads [output_net $inst]] {
      lassign [below $load] load_late load_early
      set late [expr {max($late, $load_late)}]
      set early [expr {min($early, $load_early)}]
    }
  } elseif {[is_sink $inst]} {
    set late [expr {[dict get $::pins $name arrival] + [net_shift [[$iterm getNet] getName]]}]
    set early $late
  }
  return [list $late $early]
}

# Nets below a buffer's or a gate's input, which must not feed it.
proc nets_below {inst} {
  set found {}
  if {![is_branch $inst]} {
    return $found
  }
  set net [output_net $inst]
  lappend found [$net getName]
  foreach load [loads $net] {
    lappend found {*}[nets_below [$load getInst]]
  }
  return $found
}

proc is_leaf {inst} {
  return [expr {[is_clock_buffer $inst] && [llength [nets_below $inst]] == 1}]
}

# A new clock buffer at x, y (um) between a net and some of its loads. Its
# number follows those of an earlier round.
set added 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_eco_[a-z]+_([0-9]+)$} [$inst getName] -> number]} {
    set added [expr {max($added, $number)}]
  }
}
proc add_buffer {master prefix iterms x y {source ""}} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  if {$source ne ""} {
    lappend ::touched_nets [$net getName]
    set net $source
  }
  set index [incr ::added]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${prefix}_net_$index]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  lappend ::touched_nets [$net getName] [$output getName]
  return $inst
}

# A branch whose buffer or gate above it has moved already moved with it.
proc moved_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] in $::moved} {
      return 1
    }
    if {![is_branch $inst]} {
      return 0
    }
    set input [expr {[is_clock_gate $inst] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return 0
}

set nets [dict create]
set pins [dict create]
foreach port $clock_ports {
  read_tree $port
}

# Each port's window for its sinks' late arrivals, the blocks' registers
# included. It ends at the latest own sink or block register and starts where
# an early arrival (the late one times the early-to-late ratio that the sinks
# show) lies the skew target below that end. A port without a target keeps
# its sinks' present span, which a move must not widen. The window is written
# for the block clock step of the same round.
if {![info exists eco_clock_skew]} {
  set eco_clock_skew {}
}
set windows [dict create]
set window_lines {}
foreach port $clock_ports {
  set late {-1e9 {}}
  set early {1e9 {}}
  set ratios {}
  dict for {name net} $nets {
    if {[dict get $net port] ne $port} continue
    foreach iterm [loads [$block findNet $name]] {
      if {![is_sink [$iterm getInst]]} continue
      set arrival [dict get $pins [pin_name $iterm] arrival]
      if {$arrival > [lindex $late 0]} {
        set late [list $arrival [pin_name $iterm]]
      }
      if {$arrival < [lindex $early 0]} {
        set early [list $arrival [pin_name $iterm]]
      }
      if {$arrival > 0} {
        lappend ratios [expr {[dict get $pins [pin_name $iterm] early_arrival] / $arrival}]
      }
    }
  }
  utl::info FLW 130 [format "%s: own sinks arrive from %.3f ns (%s) to %.3f ns (%s)" \
    $port {*}$early {*}$late]
  set window [list [lindex $early 0] [lindex $late 0]]

  if {[dict exists $eco_clock_skew $port]} {
    set ratio [lindex [lsort -real $ratios] [expr {[llength $ratios] / 2}]]
    lassign $eco_clock_derate early_derate late_derate
    if {abs($ratio - $early_derate / $late_derate) > 0.01} {
      utl::error FLW 138 [format "%s: sinks show an early-to-late ratio of %.3f, the derates %.3f" \
        $port $ratio [expr {$early_derate / $late_derate}]]
    }
    set end [lindex $late 0]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni $blocks} continue
      set iterm [$inst findITerm $port]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lassign [block_clock_range build/$master/views/${master}_slow.lib $port] min_latency max_latency
      set end [expr {max($end, [pin_arrival [pin_name $iterm]] + $late_derate * $max_latency)}]
    }
    set skew [dict get $eco_clock_skew $port]
    dict set scales $port [list $ratio $skew]
    set window [list [format %.3f [expr {($end - $skew) / $ratio}]] [format %.3f $end]]
    utl::info FLW 139 [format "%s: early-to-late ratio %.3f, skew target %.2f ns, window %.3f to %.3f ns" \
      $port $ratio $skew {*}$window]
  }
  dict set windows $port $window
  lappend window_lines [list $port $window]
}

# Later rounds, which start from an ECO database instead of the routed
# one, keep the first round's window. Derived again on the moved branches'
# own wires, whose late arrivals overshoot, the window climbed with each
# round (clk_link from 1.922 to 2.653 ns at its start), and the second round
# found every branch early.
#
# A pad-only round moves nothing, so no round follows whose moves could
# overshoot. Its window ends at the later of the first round's end and the
# latest sink that it finds, by at most eco_clock_raise, and the early
# branches are padded up to the skew target below that end, which is
# eco_clock_pad_skew where the level gives one. Branches that
# earlier rounds took past the first round's end are then inside the
# window: in T25 a result-store entry behind a repeater ended 0.09 ns past
# the end, and no later round can move it back.
set round [expr {[info exists ::env(CLOCK_ROUND)] ? $::env(CLOCK_ROUND) : 1}]
set pad_only [expr {[info exists eco_clock_pad_rounds] && $round in $eco_clock_pad_rounds}]
if {![info exists eco_clock_raise]} {
  set eco_clock_raise 0.0
}
if {![info exists eco_clock_pad_skew]} {
  set eco_clock_pad_skew {}
}
if {$source ne "6_3_route"} {
  set channel [open $report_dir/6_4_clock_window.txt]
  set first [read $channel]
  close $channel
  set window_lines {}
  dict for {port window} $first {
    if {[dict exists $eco_clock_skew $port] && $pad_only} {
      lassign [dict get $scales $port] ratio skew
      if {[dict exists $eco_clock_pad_skew $port]} {
        set skew [dict get $eco_clock_pad_skew $port]
      }
      set found [lindex [dict get $windows $port] 1]
      set end [expr {min(max([lindex $window 1], $found), [lindex $window 1] + $eco_clock_raise)}]
      set window [list [format %.3f [expr {($end - $skew) / $ratio}]] [format %.3f $end]]
      dict set windows $port $window
      utl::info FLW 142 [format "%s: window %.3f to %.3f ns, the latest sink at %.3f ns" $port {*}$window $found]
    } elseif {[dict exists $eco_clock_skew $port]} {
      dict set windows $port $window
      utl::info FLW 140 "$port: window $window ns of the first round"
    }
    lappend window_lines [list $port [dict get $windows $port]]
  }
}
set channel [open $report_dir/${target}_window.txt w]
puts $channel [join $window_lines "\n"]
close $channel

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
# A pin moves to another net of its own group whose driver is within reach.
# Its branch keeps its own delay below the pin, so its new latest arrival is
# the new driver's arrival plus that delay. The move must keep the branch in
# its port's window, end between the lowest and the wanted arrival, and leave
# the net within the fanout limit. The choice that ends closest to the wanted
# arrival wins, with 0.05 ns counted against each 100 um of distance. A pin
# that must stay on its net can only take delay buffers, and since it adds
# no load there, its net need not take new loads.
proc move_pin {iterm lowest wanted reason {stay 0} {reach ""}} {
  if {$reach eq ""} {
    set reach $::eco_clock_reach
  }
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set here [dict get $::nets [$net getName]]
  set port [dict get $here port]
  lassign [dict get $::windows $port] window_early window_late
  set offset [net_shift [$net getName]]
  set arrival [expr {[dict get $::pins [pin_name $iterm] arrival] + $offset}]
  lassign [below $iterm] late early
  lassign [location $inst] x y
  set own [nets_below $inst]

  set best {}
  set padded {}
  dict for {name entry} $::nets {
    set current [expr {$name eq [$net getName]}]
    if {$stay && !$current} continue
    set usable [expr {[dict get $entry open] || ($stay && ![dict get $entry rule])}]
    if {!$usable || $name in $own} continue
    if {[dict get $entry port] ne $port || [dict get $entry group] ne [dict get $here group]} continue
    if {!$current && [dict get $entry loads] >= $::fanout_limit} continue
    lassign [dict get $entry place] nx ny
    set distance [expr {$current ? 0.0 : abs($nx - $x) + abs($ny - $y)}]
    if {$distance > $reach} continue
    set shift [expr {$current ? 0.0 : [dict get $entry arrival] - $arrival}]
    if {$late + $shift > $wanted} continue
    if {$late + $shift < $lowest || $early + $shift < $window_early} {
      # Too early: a chain of delay buffers at the pin brings the branch
      # half a step inside what is allowed, if it still fits below.
      set floor [expr {max($lowest, $window_early + $late - $early) + $::delay_step / 2.0}]
      set count [expr {int(ceil(($floor - $late - $shift) / $::delay_step))}]
      set padded_shift [expr {$shift + $count * $::delay_step}]
      if {$count > 12 || $late + $padded_shift > $wanted} continue
      set cost [expr {$count + 0.002 * $distance}]
      if {$padded eq {} || $cost < [lindex $padded 0]} {
        set padded [list $cost $name $padded_shift $distance $count]
      }
      continue
    }
    if {$current} continue
    set cost [expr {($wanted - $late - $shift) + 0.0005 * $distance}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $name $shift $distance 0]
    }
  }
  if {$best eq {}} {
    set best $padded
  }
  if {$best eq {}} {
    return 0
  }

  lassign $best cost name shift distance count
  set from [$net getName]
  if {$name ne $from} {
    $iterm disconnect
    $iterm connect [$block findNet $name]
    dict set ::nets $from loads [expr {[dict get $::nets $from loads] - 1}]
    dict set ::nets $name loads [expr {[dict get $::nets $name loads] + 1}]
  }
  # A branch that took moved leaves may hold this round's delay nets, which
  # are no move targets and carry no arrival.
  foreach below_net $own {
    if {![dict exists $::nets $below_net]} continue
    dict set ::nets $below_net arrival [expr {[dict get $::nets $below_net arrival] + $shift}]
  }
  lappend ::touched_nets $from $name
  for {set i 0} {$i < $count} {incr i} {
    add_buffer $::cts_delay_buffer clock_eco_delay [list $iterm] $x $y
  }
  # A moved sink's arrival is kept as its routed one less its new net's shift.
  if {[is_sink $inst]} {
    set new_net [[$iterm getNet] getName]
    dict set ::pins [pin_name $iterm] arrival [expr {$arrival + $shift - [net_shift $new_net]}]
  }
  lappend ::moved [$inst getName]
  set line [format "%-8s %s from %s to %s (%.0f um) with %d delay buffers: latest %.3f to %.3f ns" \
    $reason [pin_name $iterm] $from $name $distance $count $late [expr {$late + $shift}]]
  lappend ::report $line
  utl::info FLW 131 $line
  return 1
}

# Delay of one delay buffer in a chain, from the chains that the tree's
# balance put in.
set steps {}
foreach inst [$block getInsts] {
  if {![string match clock_delay* [$inst getName]]} continue
  set input [get_property [get_pins [$inst getName]/A] arrival_max_rise]
  set output [get_property [get_pins [$inst getName]/X] arrival_max_rise]
  lappend steps [expr {$output - $input}]
}
set delay_step 0.13
if {[llength $steps]} {
  set delay_step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
}
utl::info FLW 137 [format "delay buffer step %.3f ns over %d buffers" $delay_step [llength $steps]]

# A pad-only round leaves every branch on its net and gives the early ones
# delay buffers, whose delay is known. The estimate of a move leaves out the
# moved buffer's own delay, which changes with its input slew, and the moves
# after it, which change the arrivals that it was judged on. Only leaves
# and sinks are padded, since a clock gate's branch also holds late sinks:
# a delay buffer at the record gate took 0.13 ns of setup slack from its
# registers' paths in the first trial.
if {$pad_only} {
  utl::info FLW 141 "round $round: early branches get delay buffers and nothing moves"
}

start_eco_routing
set masters [instance_masters]
set touched_nets {}
set moved {}

# A clock pin over the slew limit moves to a net whose driver is nearer
# than its own and that ends inside the window, ahead of the window moves,
# so that these count its new delay. In T27 the second round left two
# result-store sinks at 0.200 ns of slew, 159 ps at typical, because every
# nearer net of their group ended more than 0.15 ns earlier, the bound that
# the move had then. The pins of one net that find none share a repeater
# halfway between the driver and them, where the window has room for it.
# Every estimate counts the delay that this round's moves put above the
# pin. A repeater is taken to add one delay step and to save nothing on the
# wire: in T23's first round 85 repeated sinks ended 0.19 ns later on
# average, less the delay put on their clock gates, where a saving of half
# the wire had given 0.17, and the sinks of gates delayed in the same round
# ended up to 0.32 ns past their estimate.
#
# A clock gate's output takes its repeater beside the gate instead, and it
# is taken to add nothing. The gate is the weakest driver of the tree, and
# once it drives only the repeater's input its own delay falls by about as
# much as the repeater adds: on T22's routed database, by placement
# estimates, a buf_8 beside five result-store gates brought their subtree
# roots 0.02 to 0.08 ns earlier and the roots' input slew from 0.19-0.25
# to 0.05 ns. Such a repeater goes in wherever the window stands.
#
# Pins on a clock buffer's net whose input net has room, and is driven by
# a clock buffer too, take a twin of that buffer halfway to them, on the
# same input, which is also taken to add nothing. In T27 two result-store pairs lay 960 and 1,000 um from their
# leaf buffer, where a repeater would have ended past the window; on T28's
# first-round database, by placement estimates, a twin halfway brought
# their slew from 0.30-0.35 to 0.10 ns and their arrival 0.027 ns later and
# 0.010 ns earlier. A twin beside the leaf left the slew at 0.30 ns.
#
# A branch that drives only hardened blocks has no window of its own, and
# keeps the old bound of 0.15 ns below its present arrival. In a pad-only
# round only a register may move so, since its new arrival is its new
# driver's with a short wire; other pins keep their slew.
proc slew_move {iterm} {
  set net [$iterm getNet]
  set entry [dict get $::nets [$net getName]]
  lassign [dict get $::windows [dict get $entry port]] window_early window_late
  set late [lindex [below $iterm] 0]
  set wanted [expr {min($late, $window_late - 0.03)}]
  set lowest [expr {$late > -1e8 ? $window_early : $wanted - 0.15}]
  lassign [location [$iterm getInst]] x y
  lassign [dict get $entry place] dx dy
  set reach [expr {min($::eco_clock_reach, abs($dx - $x) + abs($dy - $y) - 1.0)}]
  return [move_pin $iterm $lowest $wanted slew 0 $reach]
}

# A register that finds no nearer net in a pad-only round still gets a twin
# or a repeater below, since sign-off judges its clock pin: in T34 two
# result-store registers 700 um from their leaf kept 0.215 ns, 209 ps at
# typical.
if {[info exists eco_clock_slew]} {
  set stranded [dict create]
  dict for {name pin} $pins {
    if {[dict get $pin slew] <= $eco_clock_slew} continue
    if {$pad_only} {
      lassign [split $name /] inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set net_name [[$iterm getNet] getName]
      if {![is_sink [$iterm getInst]] || ![dict exists $nets $net_name] || [dict get $nets $net_name rule]} {
        lappend report [format "slew     %s keeps %.3f ns in a pad-only round" $name [dict get $pin slew]]
        continue
      }
      if {[slew_move $iterm]} continue
      dict lappend stranded $net_name $iterm
      continue
    }
    lassign [split $name /] inst_name pin_name
    if {$inst_name in $moved} continue
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {![dict exists $nets [[$iterm getNet] getName]]} continue
    set net [dict get $nets [[$iterm getNet] getName]]
    if {[dict get $net rule]} {
      lappend report [format "slew     %s keeps %.3f ns on a trunk net" $name [dict get $pin slew]]
      continue
    }
    if {[slew_move $iterm]} continue
    dict lappend stranded [[$iterm getNet] getName] $iterm
  }

  # Pins of one net within half the reach of each other share a repeater.
  set groups {}
  dict for {from iterms} $stranded {
    set clusters {}
    foreach iterm $iterms {
      lassign [location [$iterm getInst]] x y
      set joined 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [location [[lindex $clusters $i 0] getInst]] cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $eco_clock_reach / 2.0} {
          lset clusters $i [concat [lindex $clusters $i] [list $iterm]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend clusters [list $iterm]
      }
    }
    foreach cluster $clusters {
      lappend groups [list $from $cluster]
    }
  }

  set repeaters 0
  foreach group $groups {
    lassign $group from iterms
    set net [$block findNet $from]
    set entry [dict get $nets $from]
    lassign [dict get $windows [dict get $entry port]] window_early window_late
    lassign [location [[$net getFirstOutput] getInst]] dx dy
    set sum_x 0.0
    set sum_y 0.0
    set late -1e9
    foreach iterm $iterms {
      lassign [location [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set late [expr {max($late, [lindex [below $iterm] 0])}]
    }
    set names [lmap iterm $iterms {pin_name $iterm}]
    set driver [[$net getFirstOutput] getInst]
    set gate_side [is_clock_gate $driver]
    set source ""
    if {!$gate_side && [is_clock_buffer $driver]} {
      set input [[$driver findITerm A] getNet]
      if {$input ne "NULL" && [dict exists $nets [$input getName]]
          && [is_clock_buffer [[$input getFirstOutput] getInst]]} {
        set parent [dict get $nets [$input getName]]
        if {![dict get $parent rule] && [dict get $parent loads] < $fanout_limit} {
          set source $input
        }
      }
    }
    set repeat_delay [expr {$gate_side || $source ne "" ? 0.0 : $delay_step}]
    set new_late [expr {$late + $repeat_delay}]
    if {$repeat_delay > 0 && $new_late > $window_late - 0.03} {
      lappend report [format "slew     %s keep their slew: a repeater would end at %.3f ns" [join $names] $new_late]
      continue
    }
    set x [expr {$gate_side ? $dx : ($dx + $sum_x / [llength $iterms]) / 2.0}]
    set y [expr {$gate_side ? $dy : ($dy + $sum_y / [llength $iterms]) / 2.0}]
    if {$source ne ""} {
      set kind twin
      set repeater [add_buffer [[$driver getMaster] getName] clock_eco_twin $iterms $x $y $source]
      dict set nets [$source getName] loads [expr {[dict get $nets [$source getName] loads] + 1}]
      set input_pin [pin_name [$driver findITerm A]]
    } else {
      set kind repeater
      set repeater [add_buffer $repeater_cell clock_eco_repeater $iterms $x $y]
      set input_pin [lindex $names 0]
    }
    lappend moved {*}[lmap iterm $iterms {[$iterm getInst] getName}]

    # The window moves below see the repeated pins with the repeater's
    # delay, and the repeater's or twin's input where its net's pins are.
    set shift [net_shift $from]
    set first [dict get $pins $input_pin]
    set input_arrival [expr {$source ne "" ? [dict get $first arrival]
                             : [tcl::mathfunc::min {*}[lmap name $names {dict get $pins $name arrival}]] + $shift}]
    dict set pins [$repeater getName]/A [dict create depth [dict get $first depth] \
      arrival $input_arrival early_arrival 0.0 slew 0.0]
    foreach name $names {
      dict set pins $name arrival [expr {[dict get $pins $name arrival] + $shift + $repeat_delay}]
    }
    incr repeaters
    set line [format "%-8s %s on %s at %.0f,%.0f: latest %.3f to %.3f ns" $kind [join $names] $from $x $y $late $new_late]
    lappend report $line
    utl::info FLW 133 $line
  }
  utl::info FLW 134 "$repeaters clock repeaters"
}

# Leaf buffers, clock gates and sinks whose branch leaves the window, with
# the repeaters above counted, move to a net that brings them inside it, the
# ones nearest the root first. A branch that starts too early may also stay
# on its net behind delay buffers. A sink moves on its own only where its
# leaf found no net.
if {[dict size $eco_clock_skew]} {
  dict for {port window} $windows {
    if {![dict exists $eco_clock_skew $port]} continue
    lassign $window window_early window_late
    set candidates {}
    dict for {name net} $nets {
      if {[dict get $net port] ne $port} continue
      foreach iterm [loads [$block findNet $name]] {
        set inst [$iterm getInst]
        if {[$inst getName] in $moved} continue
        if {![is_leaf $inst] && ![is_clock_gate $inst] && ![is_sink $inst]} continue
        lassign [below $iterm] late early
        if {$pad_only && [is_clock_gate $inst]} continue
        if {$pad_only && $late > $window_late} {
          lappend report [format "left     %s ends at %.3f ns in a pad-only round" [pin_name $iterm] $late]
          continue
        }
        if {$late > $window_late || $early < $window_early} {
          lappend candidates [list [dict get $pins [pin_name $iterm] depth] $late [$inst getName] [[$iterm getMTerm] getName]]
        }
      }
    }
    set candidates [lsort -integer -index 0 [lsort -real -decreasing -index 1 $candidates]]
    set left {}
    foreach candidate $candidates {
      lassign $candidate depth late name pin
      set iterm [[$block findInst $name] findITerm $pin]
      if {[moved_above $iterm]} continue
      set reason [expr {[lindex [below $iterm] 0] > $window_late ? "late" : "early"}]
      if {![move_pin $iterm $window_early [expr {$window_late - 0.03}] $reason $pad_only]} {
        lappend left [pin_name $iterm]
      }
    }
    utl::info FLW 132 "$port: [llength $candidates] branches leave $window_early to $window_late ns"
    foreach name $left {
      lassign [split $name /] inst_name pin
      set iterm [[$block findInst $inst_name] findITerm $pin]
      if {[moved_above $iterm]} continue
      lassign [below $iterm] late early
      lappend report [format "left     %s spans %.3f to %.3f ns" $name $early $late]
    }
  }
}

# A buffer that lost every load goes, and so does the one before it if it
# then drives nothing either.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [loads $net]] || ![dict exists $nets [$net getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL"} {
      lappend touched_nets [$input getName]
    }
    lappend report "removed  [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

# ----------------------------------------------------------------------------
# Fanout split
# ----------------------------------------------------------------------------
# A clock buffer over the fanout limit gets a twin on the same input, which
# takes the loads on the far side of the median along the wider axis.
set twins 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
  set loads [loads $net]
  if {[llength $loads] <= $fanout_limit} continue
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  if {[llength [loads $input]] >= $fanout_limit} {
    lappend report "fanout   $name keeps [llength $loads] loads: its input net is full"
    continue
  }

  set xs [lmap iterm $loads {lindex [location [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [location [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap iterm $loads {list [lindex [location [$iterm getInst]] $axis] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  set own [lindex [location $inst] $axis]
  set lower [lrange $sorted 0 [expr {$half - 1}]]
  set upper [lrange $sorted $half end]
  set far [expr {abs([lindex $lower 0 0] - $own) > abs([lindex $upper end 0] - $own) ? $lower : $upper}]

  set sum_x 0.0
  set sum_y 0.0
  foreach entry $far {
    lassign [location [[lindex $entry 1] getInst]] px py
    set sum_x [expr {$sum_x + $px}]
    set sum_y [expr {$sum_y + $py}]
  }
  set index [incr added]
  set twin [odb::dbInst_create $block [$inst getMaster] clock_eco_twin_$index]
  $twin setLocation [expr {round($sum_x / [llength $far] * $units)}] [expr {round($sum_y / [llength $far] * $units)}]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect $input
  set twin_net [odb::dbNet_create $block clock_eco_twin_net_$index]
  $twin_net setSigType CLOCK
  [$twin findITerm X] connect $twin_net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lappend touched_nets $name [$input getName] [$twin_net getName]
  lappend report "fanout   $name: [llength $far] of [llength $loads] loads to clock_eco_twin_$index"
  incr twins
}
utl::info FLW 135 "$twins clock buffers split"

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------
set channel [open $report_dir/$target.txt w]
puts $channel [join $report "\n"]
close $channel

# A level with nothing to move keeps its routed database as it is.
if {![llength $touched_nets]} {
  utl::info FLW 136 "no clock change"
  file copy -force $build_dir/$source.odb $build_dir/$target.odb
  exit
}

remove_fillers
set changed [legalize_changed $masters]
route_touched $changed [lsort -unique $touched_nets] $report_dir/$target
check_supply {VDD VSS}
write_stage_db $build_dir/$target.odb
