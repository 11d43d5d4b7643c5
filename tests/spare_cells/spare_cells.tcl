# Expects the settings, a block in spare_block and the procs fail and pass. spare_used may list the spares that an
# ECO wired, by instance, with their role and new function.
set before $failures
if {![info exists spare_used]} {
  set spare_used {}
}
set spare_units [expr {double([$spare_block getDbUnitsPerMicron])}]
set spare_core [$spare_block getCoreArea]

proc spare_area {master} {
  global spare_units
  return [expr {[$master getWidth] * [$master getHeight] / $spare_units / $spare_units}]
}

# SPARES IN USE
# A wired spare keeps its master and place, has every input on a net, at least one of them off the tie cells (a flop's
# clock always), and drives a load. The list gives its role, or its master, after the instance.
proc spare_tied {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_in_use {inst role master entry} {
  lassign $entry listed function
  set name [$inst getName]
  if {$listed ni [list $role $master] && ![string match "*_$role" $listed]} {
    fail used "$name is a $role, listed as $listed"
  }
  set free 0
  set loads 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        fail used "$name/$pin is open"
      } elseif {![spare_tied $net]} {
        incr free
      } elseif {$pin eq "CLK"} {
        fail used "$name/CLK is tied, so the flop is on no clock"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
  }
  if {$free == 0} {
    fail used "$name ($function) is listed as used, but every input is still tied"
  }
  if {$loads == 0} {
    fail used "$name ($function) is listed as used, but its output drives nothing"
  }
}

# The database escapes a bus bit's brackets, and a list may give the name either way.
set listed_names $spare_used
set spare_used {}
dict for {name entry} $listed_names {
  set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
  set escaped [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
  if {[$spare_block findInst $name] eq "NULL" && [$spare_block findInst $escaped] ne "NULL"} {
    set name $escaped
  }
  dict set spare_used $name $entry
}

# GROUPS
# A group is the tie cell and one cell of each role, named under the prefix with the group's number.
# An ECO may rename a spare that it wires: the list then gives its role, as spare_N_role, the role alone or its master.
set spare_roles [dict create tie $spare_tie {*}$spare_group]
set groups {}
set renamed {}
set spare_cell_area 0.0
set cell_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [spare_area $master]}]
  set name [$inst getName]
  if {[regexp "^${spare_prefix}(\\d+)_(\\w+)\$" $name -> group role]} {
    dict set groups $group $role $inst
  } elseif {[dict exists $spare_used $name]} {
    set listed [lindex [dict get $spare_used $name] 0]
    if {[regexp "^${spare_prefix}(\\d+)_(\\w+)\$" $listed -> group role]} {
      dict set groups $group $role $inst
    } else {
      set kind $listed
      dict for {candidate candidate_master} $spare_roles {
        if {$candidate_master eq $listed} {
          set kind $candidate
          break
        }
      }
      dict lappend renamed $kind $inst
    }
  } else {
    continue
  }
  set spare_cell_area [expr {$spare_cell_area + [spare_area $master]}]
}
dict for {name entry} $spare_used {
  if {[$spare_block findInst $name] eq "NULL"} {
    fail used "$name is listed as used but is not in the database"
  }
}
set planned [expr {[llength [dict keys $pair_centre]] * $spare_channels}]
foreach {grid shape} $spare_grids {
  incr planned [expr {[dict get $shape columns] * [dict get $shape rows]}]
}
if {[dict size $groups] != $planned} {
  fail spares "[dict size $groups] spare groups, $planned planned"
}
set roles $spare_roles
set centres {}
set used 0
dict for {group members} $groups {
  dict for {role master} $roles {
    if {![dict exists $members $role]} {
      if {[dict exists $renamed $role] && [llength [dict get $renamed $role]]} {
        set inst [lindex [dict get $renamed $role] 0]
        dict set renamed $role [lrange [dict get $renamed $role] 1 end]
        dict set members $role $inst
      } else {
        fail spares "group $group has no $role"
        continue
      }
    }
    set inst [dict get $members $role]
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master} {
      fail spares "$name is [[$inst getMaster] getName], not $master"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail spares "$name is [$inst getPlacementStatus], not fixed"
    }

    if {[dict exists $spare_used $name]} {
      incr used
      spare_in_use $inst $role $master [dict get $spare_used $name]
      continue
    }

    # Inputs on the group's own tie cell, outputs open
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[$other getInst] getName] eq "${spare_prefix}${group}_tie"} {
              set tied 1
            }
          }
        }
        if {!$tied} {
          fail spares "$name/[[$iterm getMTerm] getName] is not tied to its group's tie cell"
        }
      } elseif {[$iterm isOutputSignal] && $role ne "tie" && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            fail spares "$name/[[$iterm getMTerm] getName] drives [[$other getInst] getName]"
            break
          }
        }
      }
    }
  }
  if {[dict exists $members nand]} {
    set box [[dict get $members nand] getBBox]
    lappend centres [list $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
dict for {role left} $renamed {
  foreach inst $left {
    fail used "[$inst getName] is listed as $role, but no group lacks one"
  }
}
set share [expr {$cell_area > 0 ? 100 * $spare_cell_area / $cell_area : 0}]
if {$share < 0.7 || $share > 1.5} {
  fail spares [format "spares take %.2f%% of the standard-cell area, outside 0.7 to 1.5" $share]
}

# SPREAD
# Every cell of every grid holds a group, and each SRAM pair's channel holds its own.
proc groups_in {left bottom right top} {
  global centres
  set count 0
  foreach centre $centres {
    lassign $centre group x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      incr count
    }
  }
  return $count
}
set core_left [$spare_core xMin]
set core_bottom [$spare_core yMin]
set core_width [$spare_core dx]
set core_height [$spare_core dy]
foreach {grid shape} $spare_grids {
  lassign [dict get $shape x] x_from x_to
  lassign [dict get $shape y] y_from y_to
  set columns [dict get $shape columns]
  set rows [dict get $shape rows]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set left [expr {$core_left + $core_width * ($x_from + ($x_to - $x_from) * $column / double($columns))}]
      set right [expr {$core_left + $core_width * ($x_from + ($x_to - $x_from) * ($column + 1) / double($columns))}]
      set bottom [expr {$core_bottom + $core_height * ($y_from + ($y_to - $y_from) * $row / double($rows))}]
      set top [expr {$core_bottom + $core_height * ($y_from + ($y_to - $y_from) * ($row + 1) / double($rows))}]
      if {[groups_in $left $bottom $right $top] == 0} {
        fail spread "no spare group in cell $column,$row of the $grid grid"
      }
    }
  }
}
set srams {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
foreach flush $srams {
  foreach east $srams {
    if {[$east xMin] <= [$flush xMax] || [$east yMin] != [$flush yMin]} continue
    if {[groups_in [$flush xMax] [$flush yMin] [$east xMin] [$flush yMax]] < $spare_channels} {
      fail spread [format "no spare group in the channel at %.1f um" [expr {[$flush yMin] / $spare_units}]]
    }
  }
}
if {$failures == $before} {
  pass spares [format "%d groups, %.1f um2, %.2f%% of the standard-cell area, every grid cell and channel holds one, %d in use" \
    [dict size $groups] $spare_cell_area $share $used]
}
