source flow/common.tcl
source flow/backend.tcl
source flow/reroute.tcl
open_corners $::env(INPUT) $repair_corners
read_built_constraints
set_layers
foreach corner $repair_corners {
  read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
set reports [file rootname $::env(OUTPUT)]

proc worst_of {side} {
  global repair_corners
  return [tcl::mathfunc::min {*}[lmap corner $repair_corners { worst_slack $corner $side }]]
}
puts [format "routed: setup %.1f ps, hold %.1f ps" [worst_of max] [worst_of min]]

if {[worst_of max] >= 0 && [worst_of min] >= 0} {
  puts "routed timing is met; nothing to mend"
  write_stage $::env(OUTPUT)
  file copy -force [file rootname $::env(INPUT)].spef $reports.spef
  report_stage_figures $reports {mended 0}
} else {
  # REPAIR
  # Cells already placed stay put, so that only new and resized cells move and only their nets are routed again.
  set held {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set before [cell_signatures]

  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -verbose
  repair_timing -hold -hold_margin 0 -verbose
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set mended [route_again $before $reports "ECO route"]

  write_stage $::env(OUTPUT)

  # REPORTS
  extract_and_annotate $reports.spef
  report_stage_figures $reports [list mended $mended]
}
