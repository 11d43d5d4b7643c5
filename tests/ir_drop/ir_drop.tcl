source flow/settings.tcl
set corner TT

set failures 0
proc fail {item detail} {
  global failures
  puts "FAIL $item: $detail"
  incr failures
}

foreach path [list $::env(DATABASE) $::env(WORKLOAD_VCD) $::env(SPEF)] {
  if {![file exists $path]} {
    puts "FAIL input: $path does not exist"
    puts "RESULT ir_drop FAIL"
    exit 1
  }
}

# LIBRARIES, LAYOUT AND ACTIVITY
set platform $::env(FLOW_HOME)/platforms/asap7
source tests/kit_liberty.tcl
if {![read_kit_liberty $corner]} {
  puts "RESULT ir_drop FAIL"
  exit 1
}
read_db $::env(DATABASE)
set clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
read_vcd -scope $::env(SCOPE) $::env(WORKLOAD_VCD)

# SRAM LOAD
# Each SRAM draws its full-load figure on top of what its Liberty view states, which is on the safe side.
set report $::env(OUTPUT).power.json
report_power -format json > $report
set channel [open $report]
set text [read $channel]
close $channel
if {![regexp {"Macro":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $text -> macro_w]} {
  puts "FAIL input: power report $report not understood"
  puts "RESULT ir_drop FAIL"
  exit 1
}
set macros [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set macro_each_w [expr {$macro_w / [llength $macros] + $macro_power_mw / 1000.0}]
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power $macro_each_w
}
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# DROP
# The kit gives M8 and M9 no resistance; take 0.4 ohm a square at their default width, as sign-off reads the thin top layers.
set_layer_rc -layer M8 -resistance 0.016
set_layer_rc -layer M9 -resistance 0.016
set drops {}
foreach net {VDD VSS} {
  tee -variable analysis [list analyze_power_grid -net $net]
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $analysis -> drop]} {
    fail $net "no drop reported"
    continue
  }
  dict set drops $net $drop
  if {$drop > $drop_limit_pct} {
    fail drop [format "%s drops %.2f%%, over %.1f%%" $net $drop $drop_limit_pct]
  }
}
if {[dict size $drops] != 2} {
  puts "RESULT ir_drop FAIL"
  exit 1
}
puts [format "RESULT ir_drop %s vdd_pct %.2f vss_pct %.2f sram_mw %.2f corner %s" [expr {$failures ? "FAIL" : "PASS"}] \
  [dict get $drops VDD] [dict get $drops VSS] [expr {1000 * $macro_each_w}] $corner]
exit [expr {$failures ? 1 : 0}]
