source $::env(SETTINGS)

set failures 0
proc fail {item detail} {
  global failures
  puts "FAIL $item: $detail"
  incr failures
}

proc pass {item detail} {
  puts "PASS $item: $detail"
}

proc open_block {path} {
  if {![file exists $path]} {
    fail input "$path does not exist"
    exit 1
  }
  return [[[odb::read_db [odb::dbDatabase_create] $path] getChip] getBlock]
}

set floorplan [open_block $::env(SCAN_ODB)]
set placed [open_block $::env(PLACED_ODB)]
set units [expr {double([$placed getDbUnitsPerMicron])}]
set tech [[$placed getDataBase] getTech]
set core [$placed getCoreArea]
set die [$placed getDieArea]

proc area {master} {
  global units
  return [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set floorplan_core [$floorplan getCoreArea]
set free [expr {[$floorplan_core dx] * [$floorplan_core dy] / $units / $units - $macro_area}]
set utilization [expr {100 * $cell_area / $free}]
if {$scan_flops == 0} {
  fail utilization "$::env(SCAN_ODB) holds no scan flops"
} elseif {abs($utilization - 54.0) > 1.0} {
  fail utilization [format "%.2f%% at the floorplan, outside 54 +-1" $utilization]
} else {
  pass utilization [format "%.2f%% at the floorplan" $utilization]
}

# MACROS
set before $failures
set halo [expr {round($macro_halo * $units)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set flush_right {}
foreach {lane place} $lanes {
  lassign $place half role
  set inst ""
  foreach candidate [$placed getInsts] {
    if {[[$candidate getMaster] isBlock] && [string match "u_lane$lane.*" [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    fail macros "no SRAM under u_lane$lane"
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [dict get $orientations $role]
  if {[$inst getOrient] ne $orientation} {
    fail macros "$name is [$inst getOrient], its place $role wants $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {($half eq "north") != ($centre > $middle)} {
    fail macros "$name lies outside the $half half"
  }

  # Pins face the channel: the east face for the flush SRAM, the west face for the other.
  set pin [[$inst findITerm rdata_out\[0\]] getBBox]
  if {$role eq "flush"} {
    if {[$box xMin] != [$core xMin]} {
      fail macros "$name is not flush with the west edge of the core"
    }
    if {[$pin xMax] != [$box xMax]} {
      fail macros "$name has its pins off its east face"
    }
    dict set flush_right $half [$box xMax]
  } elseif {[$pin xMin] != [$box xMin]} {
    fail macros "$name has its pins off its west face"
  }

  set keep_out [$inst getHalo]
  if {$keep_out eq "NULL"} {
    fail macros "$name has no halo"
    continue
  }
  if {min([$keep_out xMin], [$keep_out yMin], [$keep_out xMax], [$keep_out yMax]) < $halo} {
    fail macros "$name has a halo under $macro_halo um"
  }
  foreach row [$placed getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$row_box xMax] > [$box xMin] - $halo
        && [$row_box yMin] < [$box yMax] + $halo && [$row_box yMax] > [$box yMin] - $halo} {
      fail macros "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}
foreach {lane place} $lanes {
  lassign $place half role
  if {$role ne "east"} continue
  foreach candidate [$placed getInsts] {
    if {[[$candidate getMaster] isBlock] && [string match "u_lane$lane.*" [$candidate getName]] && [dict exists $flush_right $half]} {
      set gap [expr {([[$candidate getBBox] xMin] - [dict get $flush_right $half]) / $units}]
      if {$gap < $channel_width || $gap > $channel_width + 0.1} {
        fail macros [format "%s stands %.3f um east of its pair, not %.1f" [$candidate getName] $gap $channel_width]
      }
    }
  }
}
if {$failures == $before} {
  pass macros "[expr {[llength $lanes] / 2}] SRAMs in facing pairs with halos of $macro_halo um"
}

# PINS
set before $failures
set dac_rows {}
foreach bterm [$placed getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> base bit
  if {![dict exists $pin_sides $base]} {
    fail pins "$name has no side in the settings"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    fail pins "$name has no single pin shape"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set side ""
  if {[$shape xMin] == [$die xMin]} { set side west }
  if {[$shape xMax] == [$die xMax]} { set side east }
  if {[$shape yMax] == [$die yMax]} { set side north }
  if {[$shape yMin] == [$die yMin]} { set side south }
  set wanted [dict get $pin_sides $base]
  if {$side ne $wanted} {
    fail pins "$name is on the [expr {$side eq "" ? "inside" : $side}] side, not $wanted"
    continue
  }
  if {[[$shape getTechLayer] getName] ne [dict get $pin_layers $side]} {
    fail pins "$name is on [[$shape getTechLayer] getName], not [dict get $pin_layers $side]"
  }
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {$base in {sc_i sc_q}} {
    set half [lindex [dict get $lanes [expr {$bit / 8}]] 0]
    if {($half eq "north") != ($y > $middle)} {
      fail pins "$name of lane [expr {$bit / 8}] lies outside the $half half"
    }
  }
  if {$base eq "sc_valid" && abs($y - $middle) > 0.02 * [$core dy]} {
    fail pins "sc_valid is not in the middle of the west edge"
  }
  if {$base in {dac_i dac_q}} {
    dict lappend dac_rows [expr {$bit / 8}] $y
  }
}
for {set sample 0} {$sample < 8} {incr sample} {
  if {![dict exists $dac_rows $sample] || [llength [dict get $dac_rows $sample]] != 16} {
    fail pins "dac sample $sample does not have its 16 pins on the east edge"
  } elseif {$sample > 0 && [dict exists $dac_rows [expr {$sample - 1}]]
            && [tcl::mathfunc::min {*}[dict get $dac_rows [expr {$sample - 1}]]] <= [tcl::mathfunc::max {*}[dict get $dac_rows $sample]]} {
    fail pins "dac sample [expr {$sample - 1}] is not wholly north of sample $sample"
  }
}
if {$failures == $before} {
  pass pins "sides, layers, halves and sample order as set"
}

# SCAN CHAINS
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver $net]
    if {$inst eq ""} {
      return ""
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Where a chain goes from a net, through any buffers: the scan inputs and scan outputs that it reaches.
proc follow {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc matches_keep {name} {
  global scan_keep
  foreach pattern $scan_keep {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set before $failures
set on_chain {}
set lengths {}
set chain 0
foreach {root count} $scan_chains {
  for {set index 0} {$index < $count} {incr index} {
    set flops {}
    set reached [follow [[$placed findBTerm "scan_in\[$chain\]"] getNet]]
    while {[llength $reached] == 1 && [string match *dbITerm* $reached]} {
      set flop [$reached getInst]
      if {[dict exists $on_chain [$flop getName]]} {
        fail chains "chain $chain runs into [$flop getName] a second time"
        break
      }
      dict set on_chain [$flop getName] $chain
      lappend flops $flop
      set reached [follow [[$flop findITerm QN] getNet]]
    }
    set scan_ends [lmap item $reached { expr {[string match *dbITerm* $item] ? [[$item getInst] getName] : $item} }]
    if {$scan_ends ne [list "scan_out\[$chain\]"]} {
      fail chains "chain $chain ends on [join $scan_ends {, }], not on scan_out\[$chain\] alone"
    }
    foreach flop $flops {
      set flop_root [clock_root [[$flop findITerm CLK] getNet]]
      if {$flop_root ne $root} {
        fail chains "[$flop getName] on chain $chain is clocked from '$flop_root', not $root"
      }
      if {[matches_keep [$flop getName]]} {
        fail chains "reset synchronizer flop [$flop getName] is on chain $chain"
      }
    }
    for {set position 0} {$position < [llength $flops]} {incr position} {
      set name [[lindex $flops $position] getName]
      if {[string match *.u_first $name]} {
        set following [lindex $flops [expr {$position + 1}]]
        if {$following eq "" || [$following getName] ne "[string range $name 0 end-5]second"} {
          fail chains "$name is not followed by its own second stage on chain $chain"
        }
      }
    }
    dict lappend lengths $root [llength $flops]
    incr chain
  }
}
if {$chain != 9 || [llength [dict get $lengths clk]] != 8 || [llength [dict get $lengths reg_clk]] != 1} {
  fail chains "the settings plan $scan_chains, not eight chains on clk and one on reg_clk"
}
foreach inst [$placed getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set spare [string match $spare_prefix* [$inst getName]]
  if {$spare && [dict exists $on_chain [$inst getName]]} {
    fail chains "spare [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
  } elseif {!$spare && ![dict exists $on_chain [$inst getName]]} {
    fail chains "[$inst getName] is on no chain"
  }
}
set clk_lengths [dict get $lengths clk]
if {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 2} {
  fail chains "clk chains are unbalanced: $clk_lengths"
}
if {$failures == $before} {
  pass chains "clk $clk_lengths, reg_clk [dict get $lengths reg_clk]"
}

# SPARE CELLS
set spare_block $placed
source tests/spare_cells/spare_cells.tcl

# LAYERS
set before $failures
set top [[$tech findLayer M7] getRoutingLevel]
set supply [[$tech findLayer M9] getRoutingLevel]
if {[[$tech findLayer $max_routing_layer] getRoutingLevel] > $top || [$placed getMaxRoutingLayer] > $top} {
  fail layers "signal routing reaches above M7"
}
foreach bterm [$placed getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level != $supply} {
          fail layers "supply pin [$bterm getName] is on [[$shape getTechLayer] getName], not M9"
        }
      } elseif {$level > $top} {
        fail layers "pin [$bterm getName] is on [[$shape getTechLayer] getName]"
      }
    }
  }
}
foreach net [$placed getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $top} {
      fail layers "net [$net getName] is wired on [[$decoder getLayer] getName]"
      break
    }
  }
}
if {$failures == $before} {
  pass layers "signals on M7 and below, supply pins on M9"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
