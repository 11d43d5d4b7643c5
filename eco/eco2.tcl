source flow/common.tcl
source flow/backend.tcl
open_corners $::env(INPUT) $repair_corners
read_built_constraints
set_layers
set reports [file rootname $::env(OUTPUT)]
source $::env(PLAN)

# START
proc cell_state {} {
  set state {}
  foreach inst [[block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set start_state [cell_state]
puts "start: [dict size $start_state] instances, fill and taps included"

# Every touched pin is on a spare cell, or is a pin of the frozen logic that the plan moves onto a new net.
proc find_or_create_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    if {$net eq "NULL"} {
      error "ECO: cannot create net $name"
    }
    $net setSigType SIGNAL
  }
  return $net
}

global_route -start_incremental

# EDITS
set touched [dict create]
foreach {cell pins comment} $eco_edits {
  set inst [[block] findInst $cell]
  if {$inst eq "NULL"} {
    error "ECO: no cell $cell ($comment)"
  }
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $cell has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      $iterm disconnect
    }
    set net [find_or_create_net $name]
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  puts "ECO: $cell: $comment"
}
puts "ECO: [llength [dict keys $eco_spares]] spare cells used, [dict size $touched] nets touched"

# A spare output must drive something, and a used spare keeps no input on its tie.
foreach cell [dict keys $eco_spares] {
  set inst [[block] findInst $cell]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match "spare_*_low" [[$iterm getNet] getName]]} {
      error "ECO: $cell [[$iterm getMTerm] getName] is still tied"
    }
  }
}
foreach {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "ECO: net $name has fewer than two pins"
  }
}

# ROUTING
# The wires of every touched net go, tie nets included, and are routed again.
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

# The router routes every net with a non-default rule again when it starts from a routed database. The tree's root
# nets lose their rules for the detailed route so that it keeps their shapes, and get their own wires back after it.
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
global_connect
check_supplies

# Every cell keeps its master, place and orientation, fill and taps included.
set end_state [cell_state]
if {$end_state ne $start_state} {
  set changed 0
  dict for {name state} $start_state {
    if {![dict exists $end_state $name] || [dict get $end_state $name] ne $state} {
      puts "ECO: $name changed"
      incr changed
    }
  }
  error "ECO: $changed cells changed, or cells were added"
}
puts "ECO: every cell kept its master, place and orientation"

# OUTPUTS
write_stage $::env(OUTPUT)
write_def $reports.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $reports.v
set channel [open ${reports}_spares.txt w]
dict for {cell use} $eco_spares {
  lassign $use role function
  puts $channel "$cell $role $function ([[[[block] findInst $cell] getMaster] getName])"
}
close $channel

# REPORTS
extract_and_annotate $reports.spef
report_stage_figures $reports [list spares_used [llength [dict keys $eco_spares]] nets_touched [dict size $touched] \
  drc $markers antenna_nets $antenna_nets]

# The new logic's paths at both corners, and the slew at each clock leaf that gained a flop.
set new_cells [get_cells [dict keys $eco_spares]]
set paths ${reports}_eco_paths.rpt
set channel [open $paths w]
close $channel
foreach corner $repair_corners {
  foreach side {max min} {
    report_checks -path_delay $side -through [get_pins -of_objects $new_cells] -corner $corner -group_path_count 20 \
      -endpoint_path_count 1 -format end >> $paths
    report_checks -path_delay $side -through [get_pins -of_objects $new_cells] -corner $corner -fields {fanout cap slew} \
      -digits 1 >> $paths
  }
}

# Each new clock sink's leaf and the slew at its clock pin, the worst over the corners.
dict for {cell use} $eco_spares {
  lassign $use role function
  if {$role ne "flop"} continue
  set clock_pin [get_pins $cell/CLK]
  puts [format "ECO: %s (%s) on %s, clock pin slew %.1f ps" $cell $function \
    [get_full_name [get_nets -of_objects $clock_pin]] [get_property $clock_pin slew_max]]
}
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports.png
