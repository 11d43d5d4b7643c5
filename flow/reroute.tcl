# ROUTING AFTER AN EDIT
# A stage that adds, resizes or moves cells on the routed block records every cell first, then routes again from
# scratch each net with a pin on a cell that is new or whose master or place changed, or every signal and clock net
# where the stage asks. The nets keep their guides from the incremental global route that the stage opened.
proc cell_signatures {} {
  set signatures [dict create]
  foreach inst [[block] getInsts] {
    dict set signatures [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $signatures
}

proc route_again {before reports stage {every_net 0}} {
  set changed 0
  set nets {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {!$every_net} continue
    } else {
      incr changed
    }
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

  detailed_route -output_drc ${reports}_drc.rpt -verbose 1
  set markers [count_markers ${reports}_drc.rpt]
  if {$markers > 0} {
    write_db ${reports}_failed.odb
    error "$stage: $markers routing violations left, in ${reports}_drc.rpt"
  }
  global_connect
  check_supplies
  return $changed
}

