# FLOORS
# No corner may lose setup or hold slack: the worst of each stays where timing repair left it, to the reports' 0.1 ps.
proc slack_floors {} {
  global repair_corners
  set floors {}
  foreach corner $repair_corners {
    foreach side {max min} {
      dict set floors $corner $side [expr {[worst_slack $corner $side] - 0.05}]
    }
  }
  return $floors
}

proc floors_hold {floors} {
  global repair_corners
  foreach corner $repair_corners {
    foreach side {max min} {
      if {[worst_slack $corner $side] < [dict get $floors $corner $side]} {
        return 0
      }
    }
  }
  return 1
}

proc check_floors {floors stage} {
  global repair_corners
  foreach corner $repair_corners {
    foreach side {max min} {
      if {[worst_slack $corner $side] < [dict get $floors $corner $side]} {
        error "$stage: $corner $side slack fell below [dict get $floors $corner $side] ps"
      }
    }
  }
}

# CANDIDATES
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc cell_slack {inst} {
  set slack Inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

proc swap {inst master} {
  replace_cell [sta::find_instance [$inst getName]] [$master getName]
}

# Swapped cells near the paths of a corner and side that fall below its floor: on a path, loading one of its nets, or
# driving a side input of one of its cells. A new master changes a cell's input capacitance, and with it the delay of
# the cell that drives it, and its output slew, which a cell passes on as the worst over all its inputs.
proc cells_below_floor {swapped corner side floor} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -slack_max $floor -group_path_count 1000 \
      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        set nets [list [[[block] findBTerm [sta::get_full_name $pin]] getNet]]
        set inputs {}
      } else {
        set nets [list [$iterm getNet]]
        set inputs [lmap input [[$iterm getInst] getITerms] { expr {[$input isInputSignal] ? [$input getNet] : [continue]} }]
      }
      foreach net $nets {
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
          dict set names [[$load getInst] getName] 1
        }
      }
      foreach net $inputs {
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            dict set names [[$driver getInst] getName] 1
          }
        }
      }
    }
  }
  set found {}
  dict for {inst master} $swapped {
    if {[dict exists $names [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# PASS
# A pass gives every candidate with this much setup slack the master that the command names. A refusal command, where
# given, then names swapped cells that must go back for their own edge or load. The pass then puts back those on or
# beside any path that fell below its corner's floor, raised by the side's margin where one is given, until none does. A
# pass that still leaves a path below a floor, through an effect further away, or that adds a slew or capacitance
# violation, is undone whole. Returns the swapped cells, each with its old master.
proc recovery_pass {candidates new_master threshold floors {refusal ""} {margins {max 0 min 0}}} {
  global repair_corners
  set violations [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set chosen {}
  foreach inst $candidates {
    set master [{*}$new_master $inst]
    if {$master eq "NULL" || [cell_slack $inst] < $threshold} continue
    dict set chosen $inst $master
  }
  set swapped {}
  dict for {inst master} $chosen {
    dict set swapped $inst [$inst getMaster]
    swap $inst $master
  }

  set refused 0
  if {$refusal ne ""} {
    foreach inst [{*}$refusal $swapped] {
      swap $inst [dict get $swapped $inst]
      dict unset swapped $inst
      incr refused
    }
  }

  set reverted {max 0 min 0}
  while 1 {
    set failing {}
    foreach corner $repair_corners {
      foreach side {max min} {
        set floor [expr {[dict get $floors $corner $side] + [dict get $margins $side]}]
        foreach inst [cells_below_floor $swapped $corner $side $floor] {
          if {[dict exists $failing $inst]} continue
          dict set failing $inst $side
          dict incr reverted $side
        }
      }
    }
    if {![dict size $failing]} break
    dict for {inst side} $failing {
      swap $inst [dict get $swapped $inst]
      dict unset swapped $inst
    }
  }

  set now [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  if {![floors_hold $floors] || [lindex $now 0] > [lindex $violations 0] || [lindex $now 1] > [lindex $violations 1]} {
    dict for {inst master} $swapped {
      swap $inst $master
    }
    puts [format "threshold %d ps: undone, a floor or a slew or capacitance limit was broken further away" $threshold]
    return {}
  }
  puts [format "threshold %d ps: %d cells changed, %d refused, %d put back on setup and %d on hold" $threshold \
    [dict size $swapped] $refused [dict get $reverted max] [dict get $reverted min]]
  return $swapped
}
