source flow/settings.tcl

set failures 0
proc fail {item detail} {
  global failures
  puts "FAIL $item: $detail"
  incr failures
}

proc pass {item detail} {
  puts "PASS $item: $detail"
}

if {![file exists $::env(DATABASE)]} {
  puts "FAIL input: $::env(DATABASE) does not exist"
  puts "RESULT spare_cells FAIL"
  exit 1
}
set spare_block [[[odb::read_db [odb::dbDatabase_create] $::env(DATABASE)] getChip] getBlock]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
source tests/spare_cells/spare_cells.tcl

# LIST FOR A LATER ECO
if {[info exists ::env(LIST)]} {
  set channel [open $::env(LIST) w]
  puts $channel "group x_um y_um cells"
  foreach centre [lsort -integer -index 0 $centres] {
    lassign $centre group x y
    puts $channel [format "%d %.2f %.2f %s" $group [expr {$x / $spare_units}] [expr {$y / $spare_units}] \
      [join [lsort [dict keys [dict get $groups $group]]] ,]]
  }
  close $channel
}

puts "RESULT spare_cells [expr {$failures ? "FAIL" : "PASS"}] groups [dict size $groups] share_pct [format %.2f $share]"
exit [expr {$failures ? 1 : 0}]
