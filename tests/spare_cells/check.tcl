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

# SPARES IN USE
# An ECO lists each spare that it wired: instance, role and new function, one a line.
set spare_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file exists $::env(SPARES_USED)]} {
    puts "FAIL input: $::env(SPARES_USED) does not exist"
    puts "RESULT spare_cells FAIL"
    exit 1
  }
  set channel [open $::env(SPARES_USED)]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S.*?)\s*$} $line -> name role function]} {
      fail input "line $number of $::env(SPARES_USED) is not an instance, a role and a function: '$line'"
      continue
    }
    if {[dict exists $spare_used $name]} {
      fail input "$name is listed twice in $::env(SPARES_USED)"
    }
    dict set spare_used $name [list $role $function]
  }
  close $channel
  puts "spares listed as used: [dict size $spare_used]"
}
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
