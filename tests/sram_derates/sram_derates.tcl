source flow/settings.tcl
source flow/backend.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set check_factor 1.15                   ;# the 5% OCV and 10% more for a view that is typical only
set tolerance 1e-4

set failures 0
proc fail {item detail} {
  global failures
  puts "FAIL $item: $detail"
  incr failures
}

if {![file exists $::env(DATABASE)]} {
  puts "FAIL input: $::env(DATABASE) does not exist"
  puts "RESULT sram_derates FAIL"
  exit 1
}
open_corners $::env(DATABASE) SS

# CONSTRAINTS
# The mode files source constraints/cdpc.sdc from the project's root, so they are read from the root named here.
set here [pwd]
cd $::env(ROOT)
tee -variable messages [list read_sdc constraints/$::env(MODE).sdc]
cd $here
if {[regexp {(WARNING|ERROR) STA-} $messages]} {
  puts "FAIL input: constraints/$::env(MODE).sdc names objects that do not exist or does not parse"
  puts "RESULT sram_derates FAIL"
  exit 1
}

# MACROS
# The kit gives each macro one typical view, read at every corner.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {![llength $macros]} {
  puts "FAIL input: $::env(DATABASE) holds no macro"
  puts "RESULT sram_derates FAIL"
  exit 1
}

# FIGURES
# A check's margin is its setup or hold time after derating.
proc measure {} {
  global macros
  set figures [dict create]
  set inputs {}
  set outputs {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects [get_cells $macro]] {
      switch [get_property $pin direction] {
        input { lappend inputs $pin }
        output { lappend outputs $pin }
      }
    }
  }

  # One path to each input, the worst, gives its check.
  foreach {analysis kind} {max setup min hold} {
    foreach path_end [find_timing_paths -to $inputs -path_delay $analysis -group_path_count 100000 -endpoint_path_count 1] {
      if {[$path_end is_check]} {
        dict set figures "[get_full_name [$path_end pin]] $kind" [sta::time_sta_ui [$path_end margin]]
      }
    }
  }

  # A path from a macro starts at its output, so the arc's delay is the arrival there less the launching clock's
  # latency. Several paths to each endpoint, through different outputs, reach every output.
  foreach {analysis kind} {max late min early} {
    foreach path_end [find_timing_paths -from [get_cells $macros] -path_delay $analysis -group_path_count 1000000 \
        -endpoint_path_count 16 -unique_paths_to_endpoint] {
      set first [lindex [get_property $path_end points] 0]
      set pin [get_property $first pin]
      if {$pin ni $outputs} continue
      set delay [expr {[get_property $first arrival] - [sta::time_sta_ui [$path_end source_clk_latency]]}]
      set key "[get_full_name $pin] $kind"
      if {![dict exists $figures $key] || ($kind eq "late" ? $delay > [dict get $figures $key] : $delay < [dict get $figures $key])} {
        dict set figures $key $delay
      }
    }
  }
  return $figures
}

set derated [measure]
unset_timing_derate
set nominal [measure]

# RATIOS
# Setup and hold checks and late delays grow by the factor, and early delays shrink by as much.
set counts {setup 0 hold 0 late 0 early 0}
set worst {setup "" hold "" late "" early ""}
dict for {key value} $nominal {
  lassign $key name kind
  if {![dict exists $derated $key]} {
    fail $kind "$name has a $kind figure only without derates"
    continue
  }
  if {$value <= 0} {
    fail $kind "$name has a nominal $kind figure of $value"
    continue
  }
  set ratio [expr {[dict get $derated $key] / $value}]
  set wanted [expr {$kind eq "early" ? 2.0 - $check_factor : $check_factor}]
  dict incr counts $kind
  set short [expr {$kind eq "early" ? $ratio - $wanted : $wanted - $ratio}]
  if {[dict get $worst $kind] eq "" || $short > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $short $ratio $name]
  }
  if {$short > $tolerance} {
    fail $kind [format "%s: %s figure %.2f ps derated against %.2f ps in the view, a factor of %.4f where %.2f is due" \
      $name $kind [dict get $derated $key] $value $ratio $wanted]
  }
}
foreach kind {setup hold late early} {
  if {[dict get $counts $kind] == 0} {
    fail $kind "no $kind figure at any macro pin"
  }
}
foreach pin [get_pins -of_objects [get_cells $macros] -filter "direction == output"] {
  if {![dict exists $nominal "[get_full_name $pin] late"] || ![dict exists $nominal "[get_full_name $pin] early"]} {
    fail arcs "no path starts at [get_full_name $pin]"
  }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
set summary {}
foreach kind {setup hold late early} {
  if {[dict get $worst $kind] ne ""} {
    lappend summary ${kind}_pins [dict get $counts $kind] ${kind}_factor [format %.4f [lindex [dict get $worst $kind] 1]]
  }
}
puts "RESULT sram_derates $verdict macros [llength $macros] mode $::env(MODE) [join $summary]"
exit [expr {$failures ? 1 : 0}]
