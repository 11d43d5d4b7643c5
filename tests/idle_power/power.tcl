set ratio_limit_pct 15.0
# The standby budget is a fixed power: 15% of release 1.0's full-load standard-cell power of 30.6 mW.
set idle_limit_mw 4.59
set annotation_floor_pct 95.0
set corner TT

set failures 0
proc fail {item detail} {
  global failures
  puts "FAIL $item: $detail"
  incr failures
}

set workload_activity $::env(WORKLOAD_VCD)
set idle_activity $::env(IDLE_VCD)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
foreach path [list $::env(DATABASE) $workload_activity $idle_activity] {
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
set clock_tree_built 1
read_sdc constraints/func.sdc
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

# POWER IN EACH WINDOW
# Standard-cell power is the total less the SRAM macros, whose view carries no activity-dependent figure of its own.
set power {}
set workload_clean 0
foreach {window activity} [list workload $workload_activity idle $idle_activity] {
  set failures_before $failures
  read_vcd -scope $::env(SCOPE) $activity
  tee -variable annotation {report_activity_annotation}
  set sources {}
  foreach line [split [string trim $annotation] \n] {
    if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
      fail $window "activity annotation line '$line' not understood"
      continue
    }
    dict set sources $source $count
  }
  set pins [tcl::mathop::+ 0 {*}[dict values $sources]]
  if {![dict exists $sources vcd] || $pins == 0} {
    fail $window "$activity annotates no pin"
    continue
  }
  set share [expr {100.0 * [dict get $sources vcd] / $pins}]
  if {$share < $annotation_floor_pct} {
    fail $window [format "activity file annotates %.1f%% of %d pins, under %.0f%%" $share $pins $annotation_floor_pct]
  }
  set report [file rootname $activity].power.json
  report_power -format json > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {"Macro":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $text -> macro]
      || ![regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $text -> total]} {
    fail $window "power report $report not understood"
    continue
  }
  dict set power $window [expr {1000.0 * ($total - $macro)}]
  puts [format "%-8s standard cells %.3f mW, SRAMs %.3f mW, pins annotated %.1f%%" $window [dict get $power $window] \
    [expr {1000.0 * $macro}] $share]
  if {$window eq "workload" && $failures == $failures_before} {
    set workload_clean 1
  }
}

# FULL-LOAD FIGURE
# The standard-cell power check judges this figure, so it is written only from a workload window without failures.
if {[info exists ::env(FULL_LOAD_FIGURE)] && $workload_clean} {
  set channel [open $::env(FULL_LOAD_FIGURE) w]
  puts $channel [format "workload_mw %.3f corner %s parasitics %s" [dict get $power workload] $corner \
    [expr {$estimate ? "estimate" : "spef"}]]
  close $channel
}

# RATIO
if {[dict size $power] != 2 || [dict get $power workload] <= 0} {
  fail ratio "no standard-cell power for both windows"
  puts "RESULT idle_power FAIL"
  exit 1
}
set ratio [expr {100.0 * [dict get $power idle] / [dict get $power workload]}]
if {$ratio > $ratio_limit_pct} {
  fail ratio [format "idle takes %.1f%% of full load, over %.0f%%" $ratio $ratio_limit_pct]
}
if {[dict get $power idle] > $idle_limit_mw} {
  fail idle_mw [format "idle takes %.3f mW, over %.2f mW" [dict get $power idle] $idle_limit_mw]
}
puts [format "RESULT idle_power %s ratio_pct %.2f idle_mw %.3f idle_limit_mw %.2f workload_mw %.3f corner %s%s" \
  [expr {$failures ? "FAIL" : "PASS"}] $ratio [dict get $power idle] $idle_limit_mw [dict get $power workload] $corner \
  [expr {$estimate ? " estimate" : ""}]]
exit [expr {$failures ? 1 : 0}]
