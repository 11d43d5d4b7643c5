source flow/common.tcl
source flow/backend.tcl
open_corners $::env(INPUT) $repair_corners
read_built_constraints
set_layers
set reports [file rootname $::env(OUTPUT)]

# The clamp is written by hand at the D pins of each code register: bit 0 is set when the rounded and saturated code
# is 8'h80, so that -128 leaves as -127 (8'h81). The synthesized cone of the patched RTL would rebuild the whole rounding
# and overflow logic of every branch; this leaves every placed cell and the tree as they are, and the equivalence check
# proves the result against that synthesis.
set clamp_high_master NOR3x1_ASAP7_75t_R        ;# bits 6 to 4 all low
set clamp_low_master NOR3x1_ASAP7_75t_R         ;# bits 3 to 1 all low
set clamp_master AO31x2_ASAP7_75t_R             ;# bit 7 and both groups, or bit 0

# START
set start_cells [llength [standard_cells]]
set start_names {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start_names [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  }
}
puts "start: $start_cells standard cells, [dict size $start_names] instances besides fill"

# The fill goes so that the new cells find free sites; it is placed again after routing. Every other cell is locked.
remove_fillers
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# CLAMP
proc code_register {branch part bit} {
  set name [format {u_bank.u_branch%d.code_%s\[%d\]$_SDFF_PP0_} $branch $part $bit]
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no code register $name"
  }
  return $inst
}

proc data_net {register} {
  set net [[$register findITerm D] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$register getName]/D is not connected"
  }
  return $net
}

proc add_cell {master name location} {
  set cell [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "ECO: cannot create $name ($master)"
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create [block] $name]
  if {$net eq "NULL"} {
    error "ECO: cannot create net $name"
  }
  return $net
}

set added {}
set touched [dict create]
foreach branch {0 1 2 3 4 5 6 7} {
  foreach part {i q} {
    set registers [lmap bit {0 1 2 3 4 5 6 7} { code_register $branch $part $bit }]
    set data [lmap register $registers { data_net $register }]
    foreach net $data {
      dict set touched [$net getName] $net
    }
    set location [[lindex $registers 0] getLocation]
    set prefix u_bank.u_branch$branch.clamp_$part

    # Net and cell names differ, since a SPEF node name would otherwise read as a pin of the cell.
    set high [add_cell $clamp_high_master ${prefix}_high_nor $location]
    set low [add_cell $clamp_low_master ${prefix}_low_nor $location]
    set clamp [add_cell $clamp_master ${prefix}_ao $location]
    lappend added $high $low $clamp

    set high_net [add_net ${prefix}_high]
    set low_net [add_net ${prefix}_low]
    set clamped [add_net ${prefix}_code0]
    foreach {cell pins} [list $high {A 6 B 5 C 4} $low {A 3 B 2 C 1}] {
      foreach {pin bit} $pins {
        [$cell findITerm $pin] connect [lindex $data $bit]
      }
    }
    [$high findITerm Y] connect $high_net
    [$low findITerm Y] connect $low_net
    [$clamp findITerm A1] connect [lindex $data 7]
    [$clamp findITerm A2] connect $high_net
    [$clamp findITerm A3] connect $low_net
    [$clamp findITerm B] connect [lindex $data 0]
    [$clamp findITerm Y] connect $clamped

    set d0 [[lindex $registers 0] findITerm D]
    $d0 disconnect
    $d0 connect $clamped
    foreach net [list $high_net $low_net $clamped] {
      dict set touched [$net getName] $net
    }
  }
}
global_connect
puts "ECO: [llength $added] cells added, [dict size $touched] nets touched"

# PLACEMENT
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {name state} $start_names {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [lindex $state 0]} {
    puts "ECO: start cell $name moved or removed"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved start cells moved or removed"
}
set farthest 0.0
foreach cell $added {
  regexp {u_branch(\d)\.clamp_([iq])_} [$cell getName] -> branch part
  lassign [[code_register $branch $part 0] getLocation] x y
  lassign [$cell getLocation] cell_x cell_y
  set farthest [expr {max($farthest, [microns [expr {abs($cell_x - $x) + abs($cell_y - $y)}]])}]
}
puts [format "ECO: new cells placed within %.1f um of their code registers" $farthest]

# ROUTING
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt

# The wire's codes and data in order, which the held nets must keep through the route. The rule codes (3) are left
# out, since the router drops them with the rule.
proc wire_shape {wire} {
  set shape {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set code [expr {[$wire getOpcode $index] & 31}]
    if {$code != 3} {
      lappend shape $code:[$wire getData $index]
    }
  }
  return $shape
}

# The router routes every net with a non-default rule again when it starts from a routed database, which moved all
# 23 root nets of the tree in a first run. Their rules come off for the detailed route, so that it keeps their shapes,
# and their own wires, held aside, go back afterwards: the router rewrites a wire it keeps with the default rule.
set held {}
foreach net [[block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  set original [$net getWire]
  $original detach
  set working [odb::dbWire_create $net]
  $working append $original
  $net setNonDefaultRule NULL
  lappend held $net $rule $original [wire_shape $working]
}
puts "ECO: [expr {[llength $held] / 4}] root nets of the tree held through the detailed route"
detailed_route -output_drc ${reports}_drc.rpt -verbose 1
foreach {net rule original shape} $held {
  set routed [$net getWire]
  if {[wire_shape $routed] ne $shape} {
    error "ECO route: the router moved [$net getName], which must keep its wires"
  }
  odb::dbWire_destroy $routed
  $original attach $net
  $net setNonDefaultRule $rule
}
set markers [count_markers ${reports}_drc.rpt]
if {$markers > 0} {
  write_db ${reports}_failed.odb
  error "ECO route: $markers violations left, in ${reports}_drc.rpt"
}
set antenna_nets [check_antennas -report_file ${reports}_antennas.rpt]
if {$antenna_nets > 0} {
  write_db ${reports}_failed.odb
  error "ECO route: $antenna_nets nets break the antenna rules"
}

# FILL
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies
check_fill

# OUTPUTS
write_stage $::env(OUTPUT)
write_def $reports.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $reports.v

# REPORTS
extract_and_annotate $reports.spef
report_stage_figures $reports [list cells_added [llength $added] nets_touched [dict size $touched] drc $markers \
  antenna_nets $antenna_nets]

# Register to register through each clamp: the slack of every bit 0 at SS and FF, then the worst paths in full.
set clamp_pins [get_pins u_bank.u_branch*.clamp_?_ao/Y]
set clamp_paths ${reports}_clamp_paths.rpt
set channel [open $clamp_paths w]
close $channel
foreach corner $repair_corners {
  foreach side {max min} {
    report_checks -path_delay $side -from [all_registers] -through $clamp_pins -corner $corner -group_path_count 16 \
      -endpoint_path_count 1 -format end >> $clamp_paths
  }
}
report_checks -path_delay max -from [all_registers] -through $clamp_pins -corner SS -fields {fanout cap slew} -digits 1 \
  >> $clamp_paths
report_checks -path_delay min -from [all_registers] -through $clamp_pins -corner FF -fields {fanout cap slew} -digits 1 \
  >> $clamp_paths
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports.png
