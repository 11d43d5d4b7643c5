source flow/common.tcl
source flow/backend.tcl
source flow/recovery.tcl
open_corners $::env(INPUT) $repair_corners
read_built_constraints
set_layers
foreach corner $repair_corners {
  read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
set reports [file rootname $::env(OUTPUT)]

# FLOORS
set floors [slack_floors]
puts "floors $floors"

# SMALLER MASTERS
# A family is one function in one flavour, its sizes ordered by area. A cell steps down one size at a time, keeps its
# place, and stays inside its old outline, since every master of a family has the row's height.
set families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $name -> function flavour]} continue
    if {[matches_any $name $dont_use_cells]} continue
    set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    dict lappend families [list $function $flavour $pins] $master
  }
}

proc smaller_master {inst} {
  global families resize_slew_ceiling
  set master [$inst getMaster]
  if {![regexp {^(.+)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> function flavour]} {
    return NULL
  }
  set key [list $function $flavour [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]]
  if {![dict exists $families $key]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $resize_slew_ceiling} {
      return NULL
    }
  }
  set best NULL
  set area [master_area $master]
  foreach other [dict get $families $key] {
    set other_area [master_area $other]
    if {$other_area < $area && ($best eq "NULL" || $other_area > [master_area $best])} {
      set best $other
    }
  }
  return $best
}

# CANDIDATES
# Off the clock network, as in the threshold recovery. Spare cells and ties keep the masters that the floorplan gave.
set candidates {}
foreach inst [standard_cells] {
  if {[on_clock_net $inst] || [string match $spare_prefix* [$inst getName]]} continue
  if {[string match TIE* [[$inst getMaster] getName]]} continue
  lappend candidates $inst
}

# RECOVERY
set before [dict create]
foreach inst $candidates {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set resized 0
foreach threshold $resize_thresholds {
  incr resized [dict size [recovery_pass $candidates smaller_master $threshold $floors]]
}
check_floors $floors "size recovery"
check_placement -verbose

# ROUTING
# A resized cell keeps its origin, but its pins move, so each of its nets is routed again from scratch.
set nets {}
set changed 0
foreach inst $candidates {
  if {[dict get $before [$inst getName]] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt
puts "$changed cells resized, [dict size $nets] nets routed again"

detailed_route -output_drc ${reports}_drc.rpt -verbose 1
set markers [count_markers ${reports}_drc.rpt]
if {$markers > 0} {
  write_db ${reports}_failed.odb
  error "size recovery: $markers routing violations left, in ${reports}_drc.rpt"
}
global_connect
check_supplies

write_stage $::env(OUTPUT)

# REPORTS
extract_and_annotate $reports.spef
report_stage_figures $reports [list resized $changed]
