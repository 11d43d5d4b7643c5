# Expects the settings, a block in spare_block and the procs fail and pass.
set before $failures
set spare_units [expr {double([$spare_block getDbUnitsPerMicron])}]
set spare_core [$spare_block getCoreArea]

proc spare_area {master} {
  global spare_units
  return [expr {[$master getWidth] * [$master getHeight] / $spare_units / $spare_units}]
}

# GROUPS
# A group is the tie cell and one cell of each role, named under the prefix with the group's number.
set groups {}
set spare_cell_area 0.0
set cell_area 0.0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [spare_area $master]}]
  if {![regexp "^${spare_prefix}(\\d+)_(\\w+)\$" [$inst getName] -> group role]} continue
  set spare_cell_area [expr {$spare_cell_area + [spare_area $master]}]
  dict set groups $group $role $inst
}
set planned [expr {[llength [dict keys $pair_centre]] * $spare_channels}]
foreach {grid shape} $spare_grids {
  incr planned [expr {[dict get $shape columns] * [dict get $shape rows]}]
}
if {[dict size $groups] != $planned} {
  fail spares "[dict size $groups] spare groups, $planned planned"
}
set roles [dict create tie $spare_tie {*}$spare_group]
set centres {}
dict for {group members} $groups {
  dict for {role master} $roles {
    if {![dict exists $members $role]} {
      fail spares "group $group has no $role"
      continue
    }
    set inst [dict get $members $role]
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $master} {
      fail spares "$name is [[$inst getMaster] getName], not $master"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail spares "$name is [$inst getPlacementStatus], not fixed"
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
  pass spares [format "%d groups, %.1f um2, %.2f%% of the standard-cell area, every grid cell and channel holds one" \
    [dict size $groups] $spare_cell_area $share]
}
