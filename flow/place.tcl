source flow/common.tcl
open_design $::env(INPUT)
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: no driver on clock net [$net getName]"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# A net that feeds nothing goes, with the tie or buffer that drove it.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

proc tied_low {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIELO* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [block] [$inst getName].scan_out]
  }
  return [$iterm getNet]
}

# Units of a chain: a flop, or a bit synchronizer's first stage with its second right behind it. Spare flops stay off.
set domains {}
foreach inst [[block] getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set name [$inst getName]
  if {[string match $spare_prefix* $name]} continue
  if {[string match *.u_second $name] && [[block] findInst [string range $name 0 end-6]first] ne "NULL"} continue
  set members [list $inst]
  if {[string match *.u_first $name]} {
    set second [[block] findInst [string range $name 0 end-5]second]
    if {$second eq "NULL" || [$second findITerm SI] eq "NULL"} {
      error "scan: $name has no second stage that can follow it"
    }
    lappend members $second
  }
  set root [clock_root [$inst findITerm CLK]]
  foreach member $members {
    if {[clock_root [$member findITerm CLK]] ne $root} {
      error "scan: [$member getName] is not clocked with $name"
    }
  }
  set box [$inst getBBox]
  dict lappend domains $root [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $members]
}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $scan_chains]]} {
  error "scan: flops are clocked from [dict keys $domains], chains are planned for [dict keys $scan_chains]"
}

# Each chain takes an equal share of its domain in a strip of the core, down its west half and back up its east half, so
# that both of its ends lie near its pins on the north edge.
set chain 0
foreach {root count} $scan_chains {
  set units [lsort -integer -index 0 [dict get $domains $root]]
  set total [tcl::mathop::+ {*}[lmap unit $units { llength [lindex $unit 2] }]]
  set start 0
  set taken 0
  for {set strip 0} {$strip < $count} {incr strip} {
    set quota [expr {($strip + 1) * $total / $count}]
    set end $start
    while {$end < [llength $units] && $taken < $quota} {
      incr taken [llength [lindex $units $end 2]]
      incr end
    }
    set share [lrange $units $start [expr {$end - 1}]]
    set start $end

    set half [expr {[llength $share] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $share 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $share $half end]]
    set flops [concat {*}[lmap unit [concat $down $up] { lindex $unit 2 }]]

    set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
    }

    set port [[block] findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    if {![tied_low $tie]} {
      error "scan: [$port getName] is driven by logic, not by its tie"
    }
    $port disconnect
    remove_unloaded $tie
    $port connect $net
    puts "scan chain $chain on $root: [llength $flops] flops"
    incr chain
  }
}

foreach inst [[block] getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq "NULL"} {
    error "scan: [$inst getName] is on no chain"
  }
}

# REPAIR
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_constraints
global_connect
check_supplies

# POWER GRID DROP
# The kit gives M8 and M9 no resistance; take 0.4 ohm a square at their default width, as sign-off reads the thin top layers.
set_layer_rc -layer M8 -resistance 0.016
set_layer_rc -layer M9 -resistance 0.016
estimate_parasitics -placement
set_power_activity -input -activity $input_activity
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power_mw / 1000}]
  }
}
set drops {}
foreach net {VDD VSS} {
  tee -variable analysis [list analyze_power_grid -net $net]
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $analysis -> drop]} {
    error "power grid: no drop reported for $net"
  }
  dict set drops $net $drop
}

# REPORTS
set reports [file rootname $::env(OUTPUT)]
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > ${reports}_paths.rpt
report_path_classes ${reports}_classes.rpt
set cells 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set area [standard_cell_area]
set figures [format "wns_ps %.1f\ntns_ps %.1f\nhold_wns_ps %.1f\ncells %d\ncell_area_um2 %.1f\nutilization_pct %.2f\nslew_violations %d\ncapacitance_violations %d\nfanout_violations %d\ndrop_vdd_pct %.2f\ndrop_vss_pct %.2f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $cells $area [expr {100 * $area / ([core_area] - [macro_area])}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
  [dict get $drops VDD] [dict get $drops VSS]]
puts $figures
set channel [open $reports.rpt w]
puts $channel $figures
close $channel

save_image -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports.png

dict for {net drop} $drops {
  if {$drop > $drop_limit_pct} {
    error "power grid: $net drops $drop% at full load, over $drop_limit_pct%"
  }
}
write_stage $::env(OUTPUT)
