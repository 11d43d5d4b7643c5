set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set slew_limit_ps 60.0
set corner $::env(CORNER)
set mode $::env(MODE)

set failures 0
proc fail {item detail} {
  global failures
  puts "FAIL $item: $detail"
  incr failures
}

foreach path [list $::env(DATABASE) constraints/[expr {$mode eq "idle" ? "func" : $mode}].sdc] {
  if {![file exists $path]} {
    puts "FAIL input: $path does not exist"
    exit 1
  }
}

# LIBRARIES AND LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
source tests/kit_liberty.tcl
if {![read_kit_liberty $corner]} {
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# CONSTRAINTS
# Idle is the functional mode with every lane disabled, so that only the free clock and the gates' own clock pins run.
set clock_tree_built 1
read_sdc constraints/[expr {$mode eq "idle" ? "func" : $mode}].sdc
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [$inst getName]
  }
}
if {![llength $gates]} {
  fail gates "no clock gate in the database"
}
if {$mode eq "idle"} {
  foreach gate $gates {
    set_case_analysis 0 [get_pins $gate/ENA]
  }
}
if {$mode eq "shift"} {
  # OpenSTA passes no rising edge through an ICG whose SE is held at 1. Hold every scan enable but the gates' high, as
  # in a shift, and leave the gates open through their free enables; the clock arc through a gate is the same either way.
  set shift_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[lsearch -exact $gates [get_full_name [get_cells -of_objects $pin]]] < 0} {
      lappend shift_enables $pin
    }
  }
  set_case_analysis 1 $shift_enables
  # A gate's test pin can share its net with scan flops, and the case value then reaches it too, which passes no edge.
  set_case_analysis 0 [lmap gate $gates { get_pins $gate/SE }]
}
set_propagated_clock [all_clocks]

# PARASITICS
set estimate 1
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set estimate 0
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The port that a clock pin's net comes from, through buffers, inverters and gates, and whether a gate is on the way.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gated 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list "" $gated]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return [list "" $gated]
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    return [list "" $gated]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gated]
}

# SINKS
# Register and SRAM clock pins in every mode; in idle, the gates' clock pins too, as the ends of the running tree.
# A gate sits above its branch, so its clock pin leads the registers by the branch's own delay: it counts towards
# insertion but not towards skew.
# Spare flops have their clock pins tied low and are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match spare_* [get_full_name $pin]]} {
    lappend sinks $pin
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port [get_lib_pins [[$inst getMaster] getName]/*] {
    set pin [get_pins [$inst getName]/[get_name $port]]
    if {[get_property $port is_clock] && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}
# A gate behind another gate (the SRAM ports' and the tap copies' behind their lane's) stops with it in idle.
set gate_pins {}
if {$mode eq "idle"} {
  foreach gate $gates {
    if {![lindex [clock_source [[$block findInst $gate] findITerm CLK]] 1]} {
      lappend gate_pins [get_pins $gate/CLK]
    }
  }
}

# ARRIVALS
# A sink's arrival is the rising edge's, midway between early and late, where the timing derates cancel; skew is
# judged on it. Insertion is judged on the late arrival, the larger of the two.
set latest 0.0
set last_late 0.0
proc arrival {pin} {
  global latest last_late
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    lappend times [expr {1e12 * [$path arrival]}]
  }
  set latest [expr {max($latest, [lindex $times 1])}]
  set last_late [lindex $times 1]
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Only sinks behind a closed gate may stop.
report_worst_slack -max
set arrivals {}
set late_arrivals {}
set wrong {}
set clocked_sinks 0
foreach pin $sinks {
  set time [arrival $pin]
  set clocked [expr {$time ne ""}]
  lassign [clock_source [sta::sta_to_db_pin $pin]] source gated
  set stopped [expr {$mode eq "idle" && $gated}]
  if {$clocked == $stopped} {
    lappend wrong [get_full_name $pin]
  }
  if {$clocked} {
    incr clocked_sinks
    dict lappend arrivals $source $time
    dict lappend late_arrivals $source $last_late
  }
}
set gate_arrivals {}
foreach pin $gate_pins {
  set time [arrival $pin]
  if {$time eq ""} {
    lappend wrong [get_full_name $pin]
    continue
  }
  dict lappend gate_arrivals [lindex [clock_source [sta::sta_to_db_pin $pin]] 0] $time
  dict lappend late_arrivals [lindex [clock_source [sta::sta_to_db_pin $pin]] 0] $last_late
}
if {[llength $wrong]} {
  fail sinks "[llength $wrong] of [llength $sinks] sinks [expr {$mode eq "idle" ? "run or stop against their gates" : "see no clock"}] in $mode at $corner, first [lindex $wrong 0]"
}

puts [format "late arrival at the latest sink %.1f ps in %s at %s" $latest $mode $corner]
foreach clock {clk reg_clk} {
  if {![dict exists $arrivals $clock]} {
    fail $clock "no sink sees $clock in $mode at $corner"
    continue
  }
  set times [dict get $arrivals $clock]
  set gate_times {}
  if {[dict exists $gate_arrivals $clock]} {
    set gate_times [dict get $gate_arrivals $clock]
  }
  set insertion [tcl::mathfunc::max {*}[dict get $late_arrivals $clock]]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set line [format "MEASURE %s %s %s sinks %d insertion_ps %.1f skew_ps %.1f estimate %d" $corner $mode $clock [llength $times] \
    $insertion $skew $estimate]
  if {[llength $gate_times]} {
    append line [format " gates %d gate_arrival_ps %.1f-%.1f" [llength $gate_times] [tcl::mathfunc::min {*}$gate_times] \
      [tcl::mathfunc::max {*}$gate_times]]
  }
  puts $line
  if {$insertion > $insertion_limit_ps} {
    fail insertion [format "%s %.1f ps in %s at %s, over %.0f" $clock $insertion $mode $corner $insertion_limit_ps]
  }
  if {$skew > $skew_limit_ps} {
    fail skew [format "%s %.1f ps in %s at %s, over %.0f" $clock $skew $mode $corner $skew_limit_ps]
  }
}
# SLEW
# Every input pin on the running tree, from the first buffer behind each clock port down to the register and SRAM
# clock pins. In idle the tree stops at the gates.
set tree_pins {}
set nets [lmap port {clk reg_clk} { [$block findBTerm $port] getNet }]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend tree_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set gate [string match ICG* $master]
      if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {!$gate && ![string match BUF* $master] && ![string match INV* $master]} continue
      if {$gate && $mode eq "idle"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
set worst_slew 0.0
set worst_pin ""
set still {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew <= 0.0} {
    lappend still [get_full_name $pin]
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "SLEW %s %s pins %d worst_ps %.1f at %s" $corner $mode [llength $tree_pins] $worst_slew $worst_pin]
if {[llength $tree_pins] < $clocked_sinks} {
  fail slew "[llength $tree_pins] tree pins found in $mode at $corner, fewer than the $clocked_sinks clocked sinks"
}
if {[llength $still]} {
  fail slew "[llength $still] tree pins see no edge in $mode at $corner, first [lindex $still 0]"
}
if {$worst_slew > $slew_limit_ps} {
  fail slew [format "%.1f ps at %s in %s at %s, over %.0f" $worst_slew $worst_pin $mode $corner $slew_limit_ps]
}
exit [expr {$failures ? 1 : 0}]
