proc open_corners {odb corners} {
  global platform threshold_flavours dont_use_cells macro_master
  source $platform/liberty_suppressions.tcl

  # The first library read sets the units, ps and fF. The SRAM has one typical view, read at every corner; the SDC
  # derates it.
  set ::timing_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $threshold_flavours {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/$macro_master.lib
  }

  read_db $odb
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# Port budgets follow the built tree: the SDC measures the mean clock arrival once this is set.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
}

proc set_layers {} {
  global min_routing_layer max_routing_layer clock_routing_layers clock_wire_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
  set_wire_rc -clock -layer $clock_wire_layer
}

proc standard_cells {} {
  set cells {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    lappend cells $inst
  }
  return $cells
}

proc flavour_of {master_name} {
  regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> tag
  return [dict get {SL SLVT L LVT R RVT} $tag]
}

proc flavour_mix {} {
  set counts {RVT 0 LVT 0 SLVT 0}
  set cells [standard_cells]
  foreach inst $cells {
    dict incr counts [flavour_of [[$inst getMaster] getName]]
  }
  set total [llength $cells]
  return [dict map {flavour count} $counts { expr {100.0 * $count / $total} }]
}

# Latency of the rising edge at each register clock pin of a clock: {corner {minimum mean maximum}}.
proc clock_latencies {clock_name corners} {
  global macro_master
  set clock [sta::find_clock $clock_name]
  sta::worst_slack_cmd max
  set found {}
  foreach corner $corners {
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
      if {[[[$pin instance] cell] name] eq $macro_master} continue
      set latest ""
      set paths [[lindex [$pin vertices] 0] path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ $corner \\S+ $clock_name \\^ " [$path tag]]} continue
        set time [expr {[$path arrival] - [$clock time rise]}]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
      $paths finish
      if {$latest ne ""} {
        lappend times $latest
      }
    }
    if {![llength $times]} {
      error "clock tree: no latency of $clock_name at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set found $corner [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  return $found
}

proc report_clock_figures {clock_name corners} {
  dict for {corner times} [clock_latencies $clock_name $corners] {
    lassign [lmap time $times { sta::time_sta_ui $time }] minimum mean maximum
    puts [format "clock %s %s: insertion %.1f ps (mean %.1f, least %.1f), skew %.1f ps" \
      $clock_name $corner $maximum $mean $minimum [expr {$maximum - $minimum}]]
  }
}

proc worst_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

# Figures of a stage, printed and written to its report, with the stage's own figures in extra.
proc report_stage_figures {reports extra} {
  global timing_corners
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 > ${reports}_paths.rpt
  report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> ${reports}_paths.rpt
  report_path_classes ${reports}_classes.rpt

  set figures [list \
    wns_ps [worst_slack SS max] \
    tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    hold_wns_ps [worst_slack FF min] \
    hold_wns_SS_ps [worst_slack SS min] \
    cells [llength [standard_cells]] \
    cell_area_um2 [tcl::mathop::+ {*}[lmap inst [standard_cells] { master_area [$inst getMaster] }]]]
  dict for {corner times} [clock_latencies clk $timing_corners] {
    lassign [lmap time $times { sta::time_sta_ui $time }] minimum mean maximum
    lappend figures insertion_${corner}_ps $maximum skew_${corner}_ps [expr {$maximum - $minimum}]
  }
  dict for {flavour share} [flavour_mix] {
    lappend figures ${flavour}_pct $share
  }
  lappend figures {*}$extra

  set channel [open $reports.rpt w]
  foreach {name value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.1f $value]
    }
    puts "$name $value"
    puts $channel "$name $value"
  }
  close $channel
}

# CHECKS
# The overflowing edges in the router's congestion table; a missing table counts as a failure.
proc routing_overflow {report} {
  if {![regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $report -> overflow]} {
    error "global route: no congestion table in the router's report"
  }
  return $overflow
}

# Markers in a report of the router's checker; a missing report counts as a failure.
proc count_markers {report} {
  if {![file exists $report]} {
    error "detailed route: no report $report from the router's checker"
  }
  set channel [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# Extraction drops the router's patches from the database in memory, so a stage writes its database first.
proc extract_and_annotate {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}

# Every row is covered from end to end, by cells, taps and fill.
proc check_fill {} {
  set row_length {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict incr row_length [$box yMin] [$box dx]
  }
  set covered {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
  }
  dict for {y length} $row_length {
    if {![dict exists $covered $y] || [dict get $covered $y] != $length} {
      error "fill: the row at [microns $y] um is not filled"
    }
  }
}

proc check_flavour_mix {} {
  global slvt_ceiling_pct rvt_floor_pct
  set mix [flavour_mix]
  if {[dict get $mix SLVT] > $slvt_ceiling_pct || [dict get $mix RVT] < $rvt_floor_pct} {
    error [format "threshold recovery: SLVT %.1f%% and RVT %.1f%%, against SLVT at most %s%% and RVT at least %s%%" \
      [dict get $mix SLVT] [dict get $mix RVT] $slvt_ceiling_pct $rvt_floor_pct]
  }
}
