source flow/common.tcl
source flow/backend.tcl
source flow/recovery.tcl
source flow/reroute.tcl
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

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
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
  foreach pin [output_pins $inst] {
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
set before [cell_signatures]
global_route -start_incremental

# RECOVERY
set resized 0
foreach threshold $resize_thresholds {
  incr resized [dict size [recovery_pass $candidates smaller_master $threshold $floors]]
}
check_floors $floors "size recovery"

# SMALL SIZES
# The platform bars every xp size. This stage alone lets in those of the families named in the settings, one family at
# a time in the order of their share of the power, and steps a cell down to the next smaller xp size of its own
# function. The small size has no output buffer, so its edge and its hold delay are checked after the swap. Its pins
# lie elsewhere, so its nets are routed again after the stage and their loads move: a swap keeps the paths near it a
# margin above the floors.
# Drive strengths by size name: xp33 is 0.33, x1p5 is 1.5.
proc drive_of {size} {
  return [expr [string map {xp 0. x1p 1. x ""} $size]]
}

set small_families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![regexp {^(.+?)(xp[0-9]+|x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> function size flavour]} continue
    if {$function ni $small_size_families} continue
    set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    dict lappend small_families [list $function $flavour $pins] [list [drive_of $size] $master]
  }
}

proc small_master {function inst} {
  global small_families
  set master [$inst getMaster]
  if {![regexp {^(.+?)(xp[0-9]+|x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> own size flavour] || $own ne $function} {
    return NULL
  }
  set key [list $function $flavour [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]]
  set drive [drive_of $size]
  set best NULL
  set best_drive 0
  foreach entry [dict get $small_families $key] {
    lassign $entry other_drive other
    if {$other_drive < 1 && $other_drive < $drive && $other_drive > $best_drive
        && [master_area $other] <= [master_area $master]} {
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}

# A swapped cell goes back when its edge at SS is slower than its family's power guard, or its net's load at SS is
# over the bound that keeps the small size's edge inside the library's limit.
proc small_size_refusal {swapped} {
  global small_size_slew_ceilings small_size_load_bounds refused_on
  set scene [sta::find_scene SS]
  set refused {}
  dict for {inst master} $swapped {
    regexp {^((.+?)(?:xp[0-9]+|x[0-9]+))_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base function flavour
    set ceiling [dict get $small_size_slew_ceilings $function $flavour]
    foreach pin [output_pins $inst] {
      set load [expr {[[$pin net] capacitance $scene max] * 1e15}]
      if {$load > [dict get $small_size_load_bounds $base]} {
        dict incr refused_on load
        lappend refused $inst
        break
      }
      if {[get_property $pin slew_max] > $ceiling} {
        dict incr refused_on slew
        lappend refused $inst
        break
      }
    }
  }
  return $refused
}

set small 0
set small_by_family {}
foreach function $small_size_families {
  set refused_on {load 0 slew 0}
  set count 0
  foreach threshold $small_size_thresholds {
    incr count [dict size [recovery_pass $candidates [list small_master $function] $threshold $floors small_size_refusal \
      $small_size_margins]]
  }
  puts [format "small sizes %s: %d steps, refused %d on load and %d on slew" $function $count \
    [dict get $refused_on load] [dict get $refused_on slew]]
  dict set small_by_family $function $count
  incr small $count
}
check_floors $floors "small sizes"
check_placement -verbose

# Masters by family after the stage, for the run record.
set masters {}
foreach inst $candidates {
  dict incr masters [[$inst getMaster] getName]
}
foreach function $small_size_families {
  dict for {name count} $masters {
    if {[regexp "^${function}xp" $name]} {
      puts "small master $name $count"
    }
  }
}

# ROUTING
# A small size's pins sit elsewhere, and beside it an untouched cell's pin can lose the access point that its old wire
# ends on: the router then stops with DRT-1231. With about 40% of the cells changed, every net is routed again.
set changed [route_again $before $reports "size recovery" 1]
write_stage $::env(OUTPUT)

# REPORTS
extract_and_annotate $reports.spef
report_stage_figures $reports [list resized $changed steps [expr {$resized + $small}]]
