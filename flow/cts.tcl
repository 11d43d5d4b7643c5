source flow/common.tcl
source flow/backend.tcl
open_corners $::env(INPUT) $repair_corners
read_constraints
set_layers

# SRAM PORT GATES
# The tree builder gives macros a tree of their own, which clocks them well ahead of their registers. Each SRAM port
# has a clock gate of its own, whose output drives only the macro's pin, so the gates come off before the tree and
# hang on their lane's register tree after, one stage down like the leaves.
set sram_gates {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set driver ""
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      error "clock tree: [$inst getName]/$pin is not driven by a clock gate"
    }
    set gate_clock [$driver findITerm CLK]
    dict set sram_gates $inst $pin [list $driver [$gate_clock getNet]]
    $gate_clock disconnect
  }
}

# CLOCK GATES
# The gates drive their trees' roots across the core; the wrapper's smallest size leaves a slow edge there.
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
  }
}

# CLOCK PINS
# A port's driver would see the wire to the tree's root in the core; a buffer at each clock pin takes that load off it.
foreach port {clk reg_clk} {
  set pin_box [[[block] findBTerm $port] getBBox]
  insert_buffer -net $port -buffer_cell $clock_pin_buffer -buffer_name ${port}_pin_buffer -net_name ${port}_pin \
    -location [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [microns [expr {[[[block] getCoreArea] yMax] - [dbu 1.0]}]]]
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_buffer $clock_leaf_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load -repair_clock_nets

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that the tree's buffers on a net drive.
proc buffered_nets {net} {
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
    }
  }
  return $nets
}

proc tree_nets {net} {
  set nets [list $net]
  foreach below [buffered_nets $net] {
    lappend nets {*}[tree_nets $below]
  }
  return $nets
}

proc nearest_leaf {root point} {
  set best ""
  set best_distance Inf
  foreach net [tree_nets $root] {
    if {[llength [buffered_nets $net]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre [[$iterm getInst] getBBox]] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf below [$root getName]"
  }
  return $best
}

# Both gates of an SRAM are fed one level above the leaf nearest the macro's clock pins, and each drives its pin
# through a buffer of the leaves' strength: a gate alone left a 63 ps edge at the pin at SS. The gate and its buffer
# then take the place of a leaf buffer, so the macro is clocked with its lane's registers.
dict for {inst pins} $sram_gates {
  set point [centre [[$inst findITerm wclk] getBBox]]
  set leaf [nearest_leaf [lindex [dict get $pins wclk] 1] $point]
  set leaf_driver [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  set feed [[$leaf_driver findITerm A] getNet]
  set feed_driver [lindex [lmap iterm [$feed getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  if {$feed_driver ne "" && [string match BUF* [[$feed_driver getMaster] getName]]} {
    set feed [[$feed_driver findITerm A] getNet]
  }

  set macro_box [$inst getBBox]
  set west [expr {[lindex $point 0] < ([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set x [expr {$west ? [$macro_box xMin] - [dbu 2.0] : [$macro_box xMax] + [dbu 1.0]}]
  set gate_x [expr {$west ? $x - [dbu 3.0] : $x + [dbu 2.0]}]
  dict for {pin entry} $pins {
    set gate [lindex $entry 0]
    [$gate findITerm CLK] connect $feed
    $gate setLocation $gate_x [lindex $point 1]
    $gate setPlacementStatus PLACED
    set name [string map {. _} [$inst getName]]_$pin
    insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell $clock_sram_buffer -buffer_name clkbuf_$name \
      -net_name clknet_$name -location [list [microns $x] [microns [lindex $point 1]]]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    [[$inst findITerm $pin] getNet] setSigType CLOCK
    puts "[$inst getName]/$pin clocked by [$gate getName] and clkbuf_$name from [$feed getName]"
  }
}

# BUILT TREE
read_built_constraints
estimate_parasitics -placement
report_clock_figures clk $repair_corners

# SLEW MARGIN
# The builder leaves a few nets, mostly upper-level nets that span the bank, with a slow edge at their farthest loads.
# Such a net's buffer is cloned, and the clone takes the loads on the far side of the net's middle. Both stay at the
# same level of the tree, so skew holds, and the clone's load on the net above is checked in the next round.
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc split_clock_net {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [centre [$iterm getBBox]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]

  set clone [odb::dbInst_create [block] [$driver getMaster] [$driver getName]_split]
  set clone_net [odb::dbNet_create [block] [$net getName]_split]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach load [lrange $loads $half end] {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $clone_net
  }
  foreach {inst part} [list $driver [lrange $loads 0 [expr {$half - 1}]] $clone [lrange $loads $half end]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 0 }]] / double([llength $part]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / double([llength $part]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set slow {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || ![string match BUF* [$driver getName]]} continue
    set slew [clock_net_slew $net]
    if {$slew > $clock_slew_target} {
      lappend slow $net
      puts [format "clock slew: round %d, %s at %.1f ps" $round [$net getName] $slew]
    }
  }
  if {![llength $slow]} break
  # A batch of edits left stale slews behind in the timer, so each split is estimated and read before the next.
  foreach net $slow {
    split_clock_net $net
    estimate_parasitics -placement
    puts [format "clock slew: %s split, now %.1f ps" [$net getName] [clock_net_slew $net]]
  }
}
if {[llength $slow]} {
  error "clock tree: [llength $slow] nets still over $clock_slew_target ps after four rounds"
}
estimate_parasitics -placement
report_clock_figures clk $repair_corners
detailed_placement
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_stage_figures [file rootname $::env(OUTPUT)] {}

write_stage $::env(OUTPUT)
