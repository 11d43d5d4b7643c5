source flow/settings.tcl

set failures 0
proc fail {item detail} {
  global failures
  puts "FAIL $item: $detail"
  incr failures
}

if {![file exists $::env(DATABASE)]} {
  puts "FAIL input: $::env(DATABASE) does not exist"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan inputs and scan_out ports that a net reaches through buffers and inverters, each with the inversions on the way.
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master -> kind]} {
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $found
}

# The port that a clock pin's net comes from, through buffers and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# TRACE
set chain_clocks {}
foreach {clock count} $scan_chains {
  lappend chain_clocks {*}[lrepeat $count $clock]
}
set on_chain {}
set members {}
set chains {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail chain$chain "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set clock [lindex $chain_clocks $chain]
  set net [$port getNet]
  set inversions 0
  set length 0
  set end ""
  while {$end eq ""} {
    set loads [scan_loads $net $inversions]
    if {[llength $loads] != 1} {
      set what [expr {[llength $loads] ? "[llength $loads] scan inputs" : "no scan input or port"}]
      fail chain$chain "after $length flops the chain reaches $what"
      break
    }
    lassign [lindex $loads 0] kind object inversions
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      fail chain$chain "$name is on chain [dict get $on_chain $name] already"
      break
    }
    dict set on_chain $name $chain
    dict lappend members $chain $object
    set root [clock_root [$object findITerm CLK]]
    if {$root ne $clock} {
      fail chain$chain "$name is clocked from '$root', the chain from $clock"
    }
    incr length
    incr inversions
    set output [$object findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fail chain$chain "$name has no QN net"
      break
    }
    set net [$output getNet]
  }
  if {$end eq ""} continue
  if {$end ne "scan_out\[$chain\]"} {
    fail chain$chain "ends on $end"
    continue
  }
  lappend chains [list $chain $clock $length [expr {$inversions % 2}]]
  puts [format "chain %d on %s: %d flops, %d inversions" $chain $clock $length $inversions]
}

# A synchronizer's first stage feeds nothing but its own second stage, in its chain too.
dict for {chain flops} $members {
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set name [[lindex $flops $i] getName]
    if {![string match *.u_first $name]} continue
    set second [string range $name 0 end-5]second
    set next [lindex $flops [expr {$i + 1}]]
    if {$next eq "" || [$next getName] ne $second} {
      fail chain$chain "$name is followed by [expr {$next eq "" ? "the scan output" : [$next getName]}], not by $second"
    }
  }
}

# Spare flops stay off the chains, with their scan inputs tied; every other scan flop is on one. A spare that an ECO
# wired, as its list in SPARES_USED names it, is a scan flop of the design.
set wired {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file exists $::env(SPARES_USED)]} {
    fail chains "$::env(SPARES_USED) does not exist"
    exit 1
  }
  set channel [open $::env(SPARES_USED)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
      dict set wired [string map [list "\[" "\\\[" "\]" "\\\]"] [string map [list "\\\[" "\[" "\\\]" "\]"] $name]] 1
    }
  }
  close $channel
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  if {[string match $spare_prefix* [$inst getName]] && ![dict exists $wired [$inst getName]]} {
    incr spare_flops
    if {[dict exists $on_chain [$inst getName]]} {
      fail chains "spare [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
    }
    continue
  }
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    fail chains "[$inst getName] is on no chain"
  }
}
puts "scan flops $scan_flops on chains, spare flops $spare_flops off them"
if {$scan_flops == 0} {
  fail chains "the database holds no scan flops"
}
if {$failures} {
  exit 1
}

# NETLIST
# A bad case edits the netlist here, after the chains that it is judged against are known.
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(OUTPUT)/netlist.v

set channel [open $::env(OUTPUT)/chains.txt w]
foreach entry $chains {
  puts $channel $entry
}
close $channel
puts "scan flops $scan_flops on [llength $chains] chains"
