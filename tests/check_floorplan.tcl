source flow/settings.tcl

# TARGETS
# The specification's floorplan, held here rather than read from the settings, so that the settings and the database
# are both judged against it.
set target_utilization 54.0             ;# percent at the floorplan, within 1
set target_ratio 1.4                    ;# core height over core width
set ratio_tolerance 0.005               ;# the core snaps to whole sites and rows
set die_ratio_tolerance 0.01            ;# the die is the core with one margin on every side
set target_halo 0.5
set target_channel 15.0
set target_lanes {0 {north flush} 1 {north east} 2 {south flush} 3 {south east}}
set target_orientations {flush MY east R0}
set target_chains {clk 8 reg_clk 1}
set target_top_layer M7
set target_supply_layer M9
set target_west_layers {M5 M6 M7}       ;# the subcarrier inputs cross the flush SRAM above its obstructions
set target_spare_grids {
  core {x {0 1} y {0 1} columns 6 rows 8}
  datapath {x {0.4 0.9} y {0.1 0.9} columns 3 rows 4}
}
set target_spare_channels 1

proc target_side {name} {
  switch -glob -- $name {
    sc_* { return west }
    dac_* { return east }
    clk - rst_n - reg_clk - reg_rst_n - csr_* - scan_en - test_mode - scan_in - scan_out { return north }
  }
  return ""
}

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
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
set units [expr {double([$placed getDbUnitsPerMicron])}]
set tech [[$placed getDataBase] getTech]
set core [$placed getCoreArea]
set die [$placed getDieArea]

proc area {master} {
  global units
  return [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
}

proc level {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# SETTINGS
# The spare cells are held to their plan through the settings, which the spare-cell part reads.
set before $failures
foreach {name value target} [list utilization $utilization [expr {$target_utilization / 100}] \
    aspect_ratio $aspect_ratio $target_ratio macro_halo $macro_halo $target_halo \
    channel_width $channel_width $target_channel spare_channels $spare_channels $target_spare_channels] {
  if {$value != $target} {
    fail settings "$name is $value, not $target"
  }
}
proc flat {text} {
  return [regsub -all {\s+} [string trim $text] " "]
}
foreach {name value target} [list lanes $lanes $target_lanes orientations $orientations $target_orientations \
    scan_chains $scan_chains $target_chains max_routing_layer $max_routing_layer $target_top_layer \
    supply_layer $supply_layer $target_supply_layer spare_grids $spare_grids $target_spare_grids] {
  if {[flat $value] ne [flat $target]} {
    fail settings "$name is {[flat $value]}, not {[flat $target]}"
  }
}
dict for {base side} $pin_sides {
  if {$side ne [target_side $base]} {
    fail settings "pin_sides puts $base on the $side edge, not [expr {[target_side $base] eq "" ? "any" : [target_side $base]}]"
  }
}
dict for {side layer} $pin_layers {
  if {[$tech findLayer $layer] eq "NULL" || [level $layer] > [level $target_top_layer]} {
    fail settings "pin_layers puts the $side pins on $layer, above $target_top_layer"
  } elseif {$side eq "west" && $layer ni $target_west_layers} {
    fail settings "pin_layers puts the west pins on $layer, not on [join $target_west_layers {, }]"
  }
}
if {$failures == $before} {
  pass settings "utilization, outline, keep-outs, SRAM places, pin edges, chains and layers as specified"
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
} elseif {abs($utilization - $target_utilization) > 1.0} {
  fail utilization [format "%.2f%% at the floorplan, outside %.0f +-1" $utilization $target_utilization]
} else {
  pass utilization [format "%.2f%% at the floorplan" $utilization]
}

# OUTLINE
set before $failures
set core_ratio [expr {double([$core dy]) / [$core dx]}]
set die_ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($core_ratio - $target_ratio) > $ratio_tolerance} {
  fail outline [format "core %.3f x %.3f um is %.3f:1, not %.1f:1 within %.3f" \
    [expr {[$core dx] / $units}] [expr {[$core dy] / $units}] $core_ratio $target_ratio $ratio_tolerance]
}
if {abs($die_ratio - $target_ratio) > $die_ratio_tolerance} {
  fail outline [format "die is %.3f:1, not %.1f:1 within %.2f" $die_ratio $target_ratio $die_ratio_tolerance]
}
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
if {[llength [lsort -unique $margins]] != 1} {
  fail outline "the core does not stand the same distance inside every edge of the die: [lmap margin $margins {expr {$margin / $units}}] um"
}
if {$failures == $before} {
  pass outline [format "core %.3f:1, die %.3f:1" $core_ratio $die_ratio]
}

# MACROS
set before $failures
set halo [expr {round($target_halo * $units)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set flush_right {}
foreach {lane place} $target_lanes {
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
  set orientation [dict get $target_orientations $role]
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
    fail macros "$name has a halo under $target_halo um"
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
foreach {lane place} $target_lanes {
  lassign $place half role
  if {$role ne "east"} continue
  foreach candidate [$placed getInsts] {
    if {[[$candidate getMaster] isBlock] && [string match "u_lane$lane.*" [$candidate getName]] && [dict exists $flush_right $half]} {
      set gap [expr {([[$candidate getBBox] xMin] - [dict get $flush_right $half]) / $units}]
      if {$gap < $target_channel || $gap > $target_channel + 0.1} {
        fail macros [format "%s stands %.3f um east of its pair, not %.1f" [$candidate getName] $gap $target_channel]
      }
    }
  }
}
if {$failures == $before} {
  pass macros "[expr {[llength $target_lanes] / 2}] SRAMs in facing pairs with halos of $target_halo um"
}

# PINS
set before $failures
set dac_rows {}
foreach bterm [$placed getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> base bit
  set wanted [target_side $base]
  if {$wanted eq ""} {
    fail pins "$name has no edge in the specification"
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
  if {$side ne $wanted} {
    fail pins "$name is on the [expr {$side eq "" ? "inside" : $side}] side, not $wanted"
    continue
  }
  set layer [[$shape getTechLayer] getName]
  if {$side eq "west" && $layer ni $target_west_layers} {
    fail pins "$name is on $layer, below the SRAM's obstructions"
  }
  if {$layer ne [dict get $pin_layers $side]} {
    fail pins "$name is on $layer, not [dict get $pin_layers $side]"
  }
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {$base in {sc_i sc_q}} {
    set half [lindex [dict get $target_lanes [expr {$bit / 8}]] 0]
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
  pass pins "edges, halves and sample order as specified, layers as set"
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
foreach {root count} $target_chains {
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
set top [level $target_top_layer]
set supply [level $target_supply_layer]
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
