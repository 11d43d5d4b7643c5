source flow/common.tcl
open_design $::env(INPUT)
read_constraints
check_constraints

# TIES
# Synthesis leaves one tie cell for each constant, across the whole block; give every load its own.
foreach tie {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 0.5 */$tie
}

# CORE SIZE
set growth 0.0
foreach {inst target} [scan_swaps] {
  set growth [expr {$growth + [master_area $target] - [master_area [$inst getMaster]]}]
}
set db [ord::get_db]
set spare_masters [list [$db findMaster $spare_tie]]
foreach {role name} $spare_group {
  lappend spare_masters [$db findMaster $name]
}
set spare_group_area [tcl::mathop::+ {*}[lmap master $spare_masters { master_area $master }]]
set spare_group_count [expr {$spare_channels * [llength [dict keys $pair_centre]]}]
foreach {grid shape} $spare_grids {
  incr spare_group_count [expr {[dict get $shape columns] * [dict get $shape rows]}]
}
set spare_area [expr {$spare_group_count * $spare_group_area}]
set scan_cell_area [expr {[standard_cell_area] + $growth + $spare_area}]
puts [format "spare cells: %d groups of %.2f um2, %.1f um2, %.2f%% of the standard-cell area" \
  $spare_group_count $spare_group_area $spare_area [expr {100 * $spare_area / $scan_cell_area}]]
set macro_total [macro_area]
set core_target [expr {$scan_cell_area / $utilization + $macro_total}]

set row_site [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set core_width [expr {$site_width * round(sqrt($core_target / $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($aspect_ratio * $core_width / $row_height)}]
puts [format "scan cell area %.1f um2 (swap adds %.1f), macros %.1f um2, core %.2f x %.2f um" \
  $scan_cell_area $growth $macro_total $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
puts [format "utilization at floorplan %.2f%%" [expr {100 * $scan_cell_area / ([core_area] - $macro_total)}]]

# MACROS
set sram [[ord::get_db] findMaster $macro_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set east_offset [expr {$site_width * ceil(($macro_width + $channel_width) / $site_width)}]

# The SRAM's pins are M4 squares one wire wide. A place on a row that leaves them between M4 tracks gives the router
# no access to them, so the row is the nearest one that puts them on the tracks.
set pin_box [lindex [[lindex [[lindex [$sram getMTerms] 0] getMPins] 0] getGeometry] 0]
set pin_layer [$pin_box getTechLayer]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_tracks {}
foreach track [[[block] findTrackGrid $pin_layer] getGridY] {
  dict set pin_tracks $track 1
}
proc on_track_row {wanted} {
  global core_bottom row_height pin_layer pin_centre pin_tracks
  set row [expr {round(($wanted - $core_bottom) / $row_height)}]
  for {set step 0} {$step < 64} {incr step} {
    foreach candidate [list [expr {$row + $step}] [expr {$row - $step}]] {
      set y [expr {$core_bottom + $row_height * $candidate}]
      if {[dict exists $pin_tracks [expr {[dbu $y] + $pin_centre}]]} {
        return $y
      }
    }
  }
  error "floorplan: no row near $wanted um puts the SRAM pins on the [$pin_layer getName] tracks"
}

foreach {lane place} $lanes {
  lassign $place half role
  set centre [expr {$core_bottom + [dict get $pair_centre $half] * $core_height}]
  set y [on_track_row [expr {$centre - $macro_height / 2}]]
  set x [expr {$role eq "flush" ? $core_left : $core_left + $east_offset}]
  set inst [lane_macro $lane]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $orientations $role] -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
  puts "lane $lane SRAM [$inst getName] at $x $y [dict get $orientations $role]"
}

# Macros inside the core, on the grid, apart
set macros [lmap lane [dict keys $lanes] { lane_macro $lane }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % [dbu $site_width] || ([$box yMin] - [$core yMin]) % [dbu $row_height]} {
    error "floorplan: [$inst getName] is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SPARE CELLS
# Groups go down before the design's cells, fixed, each on the free sites nearest its grid point, and stay off the scan
# chains and the clock tree.
set occupied {}
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? [dbu $macro_halo] : 0}]
  lappend occupied [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo}]]
}

proc free_span {left bottom right top} {
  global occupied
  foreach box $occupied {
    lassign $box x0 y0 x1 y1
    if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
      return $x1
    }
  }
  return ""
}

set spare_width 0
foreach master $spare_masters {
  incr spare_width [$master getWidth]
}
set site_dbu [$row_site getWidth]
set row_dbu [$row_site getHeight]

proc place_spare_group {index x y} {
  global core spare_prefix spare_tie spare_group spare_width site_dbu row_dbu occupied
  set row [expr {round(([dbu $y] - [$core yMin]) / double($row_dbu))}]
  set row [expr {max(0, min($row, [$core dy] / $row_dbu - 1))}]
  set bottom [expr {[$core yMin] + $row * $row_dbu}]
  set left [expr {[$core xMin] + $site_dbu * round(([dbu $x] - [$core xMin] - $spare_width / 2) / double($site_dbu))}]
  set left [expr {max([$core xMin], $left)}]
  while 1 {
    if {$left + $spare_width > [$core xMax]} {
      error "floorplan: no room for spare group $index in the row at [microns $bottom] um"
    }
    set blocked [free_span $left $bottom [expr {$left + $spare_width}] [expr {$bottom + $row_dbu}]]
    if {$blocked eq ""} break
    set left [expr {[$core xMin] + $site_dbu * int(ceil(($blocked - [$core xMin]) / double($site_dbu)))}]
  }
  lappend occupied [list $left $bottom [expr {$left + $spare_width}] [expr {$bottom + $row_dbu}]]

  # Odd rows are flipped, as the placer flips them.
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  set base $spare_prefix$index
  set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $spare_tie] ${base}_tie]
  set net [odb::dbNet_create [block] ${base}_low]
  [$tie findITerm L] connect $net
  set x $left
  foreach inst [concat [list $tie] [lmap {role name} $spare_group {
    odb::dbInst_create [block] [[ord::get_db] findMaster $name] ${base}_$role
  }]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    $inst setOrient $orientation
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

set spare_index 0
foreach {grid shape} $spare_grids {
  lassign [dict get $shape x] x_from x_to
  lassign [dict get $shape y] y_from y_to
  set columns [dict get $shape columns]
  set rows [dict get $shape rows]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$core_left + $core_width * ($x_from + ($x_to - $x_from) * ($column + 0.5) / $columns)}]
      set y [expr {$core_bottom + $core_height * ($y_from + ($y_to - $y_from) * ($row + 0.5) / $rows)}]
      place_spare_group $spare_index $x $y
      incr spare_index
    }
  }
}
# The channel between the two SRAMs of a pair
foreach half [dict keys $pair_centre] {
  for {set group 0} {$group < $spare_channels} {incr group} {
    set x [expr {$core_left + ($macro_width + $east_offset) / 2}]
    set y [expr {$core_bottom + [dict get $pair_centre $half] * $core_height + ($group - ($spare_channels - 1) / 2.0) * 4}]
    place_spare_group $spare_index $x $y
    incr spare_index
  }
}
if {$spare_index != $spare_group_count} {
  error "floorplan: $spare_index spare groups placed, $spare_group_count planned"
}
puts "spare cells: $spare_index groups placed"

# PINS
proc place_row {names layer edge from to} {
  set die [[block] getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set depth 0.3
  set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list 0 $along]; set size [list $depth $width] }
      east { set location [list [microns [$die xMax]] $along]; set size [list $depth $width] }
      north { set location [list $along [microns [$die yMax]]]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name bits} {
  return [lmap bit $bits { string cat $name "\[$bit\]" }]
}

proc range {first last} {
  set values {}
  for {set value $first} {$value <= $last} {incr value} {
    lappend values $value
  }
  return $values
}

# West edge, north to south, across the flush SRAM of each pair.
foreach half {north south} {
  set pins {}
  foreach {lane place} $lanes {
    if {[lindex $place 0] ne $half} continue
    foreach bit [range [expr {8 * $lane}] [expr {8 * $lane + 7}]] {
      lappend pins "sc_i\[$bit\]" "sc_q\[$bit\]"
    }
  }
  set centre [expr {$core_bottom + [dict get $pair_centre $half] * $core_height}]
  set edge [dict get $pin_sides sc_i]
  place_row [lreverse $pins] [dict get $pin_layers $edge] $edge \
    [expr {$centre - $macro_height / 2}] [expr {$centre + $macro_height / 2}]
}
set middle [expr {($core_bottom + $core_top) / 2}]
set edge [dict get $pin_sides sc_valid]
place_row sc_valid [dict get $pin_layers $edge] $edge [expr {$middle - 1}] [expr {$middle + 1}]

# East edge, sample 0 at the north, I and Q of a sample together.
set pins dac_valid
foreach sample [range 0 7] {
  lappend pins {*}[bus dac_i [range [expr {8 * $sample}] [expr {8 * $sample + 7}]]]
  lappend pins {*}[bus dac_q [range [expr {8 * $sample}] [expr {8 * $sample + 7}]]]
}
set edge [dict get $pin_sides dac_i]
place_row [lreverse $pins] [dict get $pin_layers $edge] $edge $core_bottom $core_top

# North edge, west to east: four chains, the register port with the clocks in its middle, four chains.
set west_chains {}
set east_chains {}
foreach chain [range 0 3] {
  lappend west_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend east_chains "scan_in\[[expr {$chain + 4}]\]" "scan_out\[[expr {$chain + 4}]\]"
}
set register_inputs [concat reg_rst_n reg_clk scan_in\[8\] scan_out\[8\] csr_req csr_we [bus csr_addr [range 0 5]] [bus csr_wdata [range 0 31]]]
set register_outputs [concat csr_ack [bus csr_rdata [range 0 31]]]
set quarter [expr {$core_width / 4}]
set edge [dict get $pin_sides csr_req]
set layer [dict get $pin_layers $edge]
place_row $west_chains $layer $edge $core_left [expr {$core_left + $quarter}]
place_row [concat $register_inputs clk rst_n scan_en test_mode $register_outputs] $layer $edge \
  [expr {$core_left + $quarter}] [expr {$core_right - $quarter}]
place_row $east_chains $layer $edge [expr {$core_right - $quarter}] $core_right

foreach bterm [[block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: pin [$bterm getName] has no place"
  }
}

write_stage $::env(OUTPUT)
