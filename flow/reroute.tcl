# ROUTING AFTER AN EDIT
# A stage that adds, resizes or moves cells on the routed block records every cell first, then routes again from
# scratch each net with a pin on a cell that is new or whose master or place changed. The nets keep their guides from
# the incremental global route that the stage opened.
proc cell_signatures {} {
  set signatures [dict create]
  foreach inst [[block] getInsts] {
    dict set signatures [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $signatures
}

proc route_again {before reports stage} {
  set changed 0
  set nets {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file ${reports}_congestion.rpt
  puts "$changed cells added or changed, [dict size $nets] nets routed again"

  route_in_detail $reports
  set markers [count_markers ${reports}_drc.rpt]
  if {$markers > 0} {
    write_db ${reports}_failed.odb
    error "$stage: $markers routing violations left, in ${reports}_drc.rpt"
  }
  global_connect
  check_supplies
  return $changed
}

# The router can stop on DRT-1231 at a pin of a cell that the stage left alone, whose net kept its old wires and got
# no access point. That pin's net loses its wires too and the route starts again.
proc route_in_detail {reports} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc ${reports}_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || $pins eq {} || $attempt == 4} {
      error $message
    }
    foreach {line pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> name terminal
      set inst [[block] findInst $name]
      if {$inst eq "NULL" || [set iterm [$inst findITerm $terminal]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        error "DRT-1231 at $pin, which the database does not hold"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "detailed route attempt $attempt stopped at $pin without an access point: net [$net getName] routed again"
    }
  }
}
