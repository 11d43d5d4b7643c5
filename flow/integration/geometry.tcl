source flow/settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {dbu} { return [expr {double($dbu) / $::unit}] }
proc put {name value} { puts "FIGURE $name $value" }
proc fmt {value} { return [format %.3f $value] }

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
put die_width_um [fmt [um [$die dx]]]
put die_height_um [fmt [um [$die dy]]]
put die_area_um2 [format %.1f [expr {[um [$die dx]] * [um [$die dy]]}]]
put core_width_um [fmt [um [$core dx]]]
put core_height_um [fmt [um [$core dy]]]
put core_margin_west_um [fmt [um [expr {[$core xMin] - [$die xMin]}]]]
put core_margin_south_um [fmt [um [expr {[$core yMin] - [$die yMin]}]]]
put core_margin_east_um [fmt [um [expr {[$die xMax] - [$core xMax]}]]]
put core_margin_north_um [fmt [um [expr {[$die yMax] - [$core yMax]}]]]

# MACROS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_lane(\d)\.} [$inst getName] -> lane]} {
    error "macro [$inst getName] belongs to no lane"
  }
  set box [$inst getBBox]
  put macro_lane${lane}_master [[$inst getMaster] getName]
  put macro_lane${lane}_x [fmt [um [$box xMin]]]-[fmt [um [$box xMax]]]
  put macro_lane${lane}_y [fmt [um [$box yMin]]]-[fmt [um [$box yMax]]]
  put macro_lane${lane}_orient [$inst getOrient]
}

# CELLS
set counts {standard 0 tap 0 fill 0 macro 0 other_physical 0}
set area {standard 0.0 tap 0.0 macro 0.0}
set spares 0
set ties 0
set flops_plain {}
set spare_flops 0
set scan_flops 0
set gates 0
set xp {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macro
    dict set area macro [expr {[dict get $area macro] + $cell_area}]
    continue
  }
  if {$name eq $tap_master || [$master getType] eq "CORE_WELLTAP"} {
    dict incr counts tap
    dict set area tap [expr {[dict get $area tap] + $cell_area}]
    continue
  }
  if {$name in $fill_masters || [$master getType] eq "CORE_SPACER"} {
    dict incr counts fill
    continue
  }
  if {![string match CORE* [$master getType]]} {
    dict incr counts other_physical
    continue
  }
  dict incr counts standard
  dict set area standard [expr {[dict get $area standard] + $cell_area}]
  set spare [string match $spare_prefix* [$inst getName]]
  incr spares $spare
  if {[string match TIE* $name]} {
    incr ties
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[regexp {^([A-Z0-9]+?)xp\d+_ASAP7} $name -> family]} {
    dict incr xp $family
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
    if {[$inst findITerm SI] eq "NULL"} {
      lappend flops_plain [$inst getName]
    } elseif {$spare} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
dict for {kind count} $counts {
  put cells_$kind $count
}
put area_standard_um2 [format %.1f [dict get $area standard]]
put area_tap_um2 [format %.1f [dict get $area tap]]
put area_macro_um2 [format %.1f [dict get $area macro]]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
put utilization_cells_taps_macros_pct [format %.2f [expr {100 * ([dict get $area standard] + [dict get $area tap] + [dict get $area macro]) / $core_um2}]]
put cells_spare $spares
put cells_tie $ties
put clock_gates $gates
put cells_xp [tcl::mathop::+ 0 {*}[dict values $xp]]
put cells_xp_families [join [lmap {family count} $xp { expr {"$family=$count"} }] ,]
put flops_scan_on_design $scan_flops
put flops_spare $spare_flops
put flops_without_scan [llength $flops_plain]
if {[llength $flops_plain] <= 20} {
  put flops_without_scan_names [join [lsort $flops_plain] ,]
}

# SIGNAL PINS
# Position is the pin shape's centre; depth is its extent across the edge.
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    error "pin $name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] == [$die xMin]} {
    set edge west; set along $y; set depth [$box getDX]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east; set along $y; set depth [$box getDX]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north; set along $x; set depth [$box getDY]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south; set along $x; set depth [$box getDY]
  } else {
    error "pin $name is on no die edge"
  }
  dict lappend edges $edge [list $name $layer [um $along] [um $depth]]
  set position($name) [um $along]
}
foreach edge {west east north south} {
  if {![dict exists $edges $edge]} {
    put pins_$edge 0
    continue
  }
  set pins [dict get $edges $edge]
  put pins_$edge [llength $pins]
  put pins_${edge}_layers [join [lsort -unique [lmap pin $pins { lindex $pin 1 }]] ,]
  put pins_${edge}_depth_um [join [lsort -unique -real [lmap pin $pins { fmt [lindex $pin 3] }]] ,]
  set alongs [lmap pin $pins { lindex $pin 2 }]
  put pins_${edge}_range_um [fmt [tcl::mathfunc::min {*}$alongs]]-[fmt [tcl::mathfunc::max {*}$alongs]]
  set sorted [lsort -real -index 2 $pins]
  put pins_${edge}_first [lindex $sorted 0 0]
  put pins_${edge}_last [lindex $sorted end 0]
}
put pin_clk_x_um [fmt $position(clk)]
put pin_reg_clk_x_um [fmt $position(reg_clk)]
put pin_sc_valid_y_um [fmt $position(sc_valid)]
put pin_dac_valid_y_um [fmt $position(dac_valid)]

# The west groups lie north and south of sc_valid.
set north {}
set south {}
foreach pin [dict get $edges west] {
  lassign $pin name layer along
  if {$name eq "sc_valid"} continue
  if {$along > $position(sc_valid)} {
    lappend north $along
  } else {
    lappend south $along
  }
}
put pins_west_north_group [llength $north]
put pins_west_north_range_um [fmt [tcl::mathfunc::min {*}$north]]-[fmt [tcl::mathfunc::max {*}$north]]
put pins_west_south_group [llength $south]
put pins_west_south_range_um [fmt [tcl::mathfunc::min {*}$south]]-[fmt [tcl::mathfunc::max {*}$south]]

# North edge order: the chain pins at both ends, the rest between them.
set north_pins [lsort -real -index 2 [dict get $edges north]]
put pins_north_order [join [lmap pin $north_pins { lindex $pin 0 }] ,]

# INPUT LOADS
# The farthest cell pin on each input's net, as a distance from the port's pin centre along both axes.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  lassign [$bterm getFirstPinLocation] ok px py
  set farthest 0.0
  set cells {}
  set insides {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [um [expr {abs($cx - $px) + abs($cy - $py)}]]
    set inside [um [expr {min($cx - [$die xMin], [$die xMax] - $cx, $cy - [$die yMin], [$die yMax] - $cy)}]]
    lappend insides [format %.2f $inside]
    set farthest [expr {max($farthest, $distance)}]
    lappend cells [[$inst getMaster] getName]
  }
  put input_load_[$bterm getName] "[format %.2f $farthest] [llength $cells] [join [lsort -unique $cells] ,]"
  if {[llength $cells] <= 4} {
    put input_inside_[$bterm getName] [join $insides ,]
  }
}

# SUPPLY PINS
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set xs {}
  set widths {}
  set layers {}
  set bottoms {}
  set tops {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      lappend xs [um [$box xMin]]
      lappend widths [fmt [um [$box getDX]]]
      lappend bottoms [um [$box yMin]]
      lappend tops [um [$box yMax]]
    }
  }
  set xs [lsort -real $xs]
  set pitches [lsort -unique [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] { fmt [expr {$b - $a}] }]]
  put supply_${net}_pins [llength $xs]
  put supply_${net}_layers [join [lsort -unique $layers] ,]
  put supply_${net}_width_um [join [lsort -unique $widths] ,]
  put supply_${net}_pitch_um [join $pitches ,]
  put supply_${net}_first_x_um [fmt [lindex $xs 0]]
  put supply_${net}_y_um [fmt [tcl::mathfunc::min {*}$bottoms]]-[fmt [tcl::mathfunc::max {*}$tops]]
}

# GRID STRAPS
# Pitch of one net's straps on each layer, from the special wires.
foreach net {VDD} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {[$sbox getWireShapeType] eq "FOLLOWPIN"} {
        dict set followpins $layer 1
        continue
      }
      # Straps over the SRAMs belong to their own grid.
      if {[$sbox getDX] > [$sbox getDY]} {
        dict lappend straps $layer [list h [$sbox yMin] [$sbox getDY] [$sbox getDX]]
      } else {
        dict lappend straps $layer [list v [$sbox xMin] [$sbox getDX] [$sbox getDY]]
      }
    }
  }
  dict for {layer shapes} $straps {
    set longest [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 3 }]]
    set full [lmap shape $shapes { expr {[lindex $shape 3] > 0.5 * $longest ? $shape : [continue]} }]
    set starts [lsort -unique -integer [lmap shape $full { lindex $shape 1 }]]
    set pitches [lmap a [lrange $starts 0 end-1] b [lrange $starts 1 end] { expr {$b - $a} }]
    set pitch [expr {[llength $pitches] ? [um [tcl::mathfunc::min {*}$pitches]] : 0}]
    put grid_${net}_${layer} "[lindex $full 0 0] width [fmt [um [lindex $full 0 2]]] pitch [fmt $pitch] straps [llength $starts]"
  }
  if {[info exists followpins]} {
    put grid_${net}_followpins [join [lsort [dict keys $followpins]] ,]
  }
}
puts "geometry: done"
