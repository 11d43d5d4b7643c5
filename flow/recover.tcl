source flow/common.tcl
source flow/backend.tcl
source flow/recovery.tcl
open_corners $::env(INPUT) $repair_corners
read_built_constraints
foreach corner $repair_corners {
  read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
set reports [file rootname $::env(OUTPUT)]

# FLOORS
set floors [slack_floors]
puts "floors $floors"

# CANDIDATES
# The tree and the registers keep their flavours: a register's clock pin load moves its neighbours' clock arrival.
set candidates [lmap inst [standard_cells] { expr {[on_clock_net $inst] ? [continue] : $inst} }]

proc slower_master {inst} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> base flavour]} {
    return NULL
  }
  return [[ord::get_db] findMaster $base[dict get {SL L L R} $flavour]]
}

# RECOVERY
# One pass a threshold, each moving the cells with that much setup slack one flavour up.
set swaps 0
foreach threshold $recovery_thresholds {
  incr swaps [dict size [recovery_pass $candidates slower_master $threshold $floors]]
}

# CHECKS
check_floors $floors "threshold recovery"
check_flavour_mix

write_stage $::env(OUTPUT)
file copy -force [file rootname $::env(INPUT)].spef [file rootname $::env(OUTPUT)].spef

# REPORTS
report_stage_figures $reports [list swaps $swaps]
