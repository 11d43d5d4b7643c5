source flow/settings.tcl
set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_sdc constraints/flow.sdc

proc open_design {odb} {
  global platform corner threshold_flavours dont_use_cells macro_master
  source $platform/liberty_suppressions.tcl

  # The first library read sets the units, ps and fF.
  foreach flavour $threshold_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] 0]
    }
  }
  read_liberty $platform/lib/NLDM/$macro_master.lib

  read_db $odb
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

proc read_constraints {} {
  global flow_sdc
  tee -variable messages [list read_sdc $flow_sdc]
  if {[regexp {(WARNING|ERROR) STA-} $messages]} {
    error "constraints: $flow_sdc names objects that do not exist or does not parse"
  }
}

# Spare flops have their clock pins tied low, so check_setup lists them as unclocked. Nothing else may be listed.
proc check_constraints {} {
  global spare_prefix
  tee -variable report [list check_setup -verbose]
  set section ""
  set left {}
  set spares 0
  foreach line [split [string trim $report] \n] {
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
      set section unclocked
      continue
    }
    if {[string match Warning:* $line]} {
      set section other
    }
    if {$section eq "unclocked" && [regexp "^\\s+$spare_prefix\\d+_flop/CLK\$" $line]} {
      incr spares
      continue
    }
    if {$line ne ""} {
      lappend left $line
    }
  }
  if {[llength $left]} {
    error "constraints: check_setup is not clean: [lindex $left 0]"
  }
  if {$spares} {
    puts "constraints: check_setup lists only the $spares spare flops' tied clock pins"
  }
}

proc check_supplies {args} {
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc lane_macro {lane} {
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "u_lane$lane.*" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no SRAM found under u_lane$lane"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Flops that become scan flops, each with its scan master of the same drive and flavour.
proc scan_swaps {} {
  global scan_masters scan_keep
  set db [ord::get_db]
  set swaps {}
  foreach inst [[block] getInsts] {
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain flavour]} continue
    if {[matches_any [$inst getName] $scan_keep]} continue
    set target [$db findMaster [dict get $scan_masters $plain]_ASAP7_75t_$flavour]
    if {$target eq "NULL"} {
      error "scan: no scan master for [[$inst getMaster] getName]"
    }
    lappend swaps $inst $target
  }
  return $swaps
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc core_area {} {
  set core [[block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

proc write_stage {odb} {
  write_db $odb
  puts "wrote $odb"
}

# Worst setup slack by endpoint class, so that runs can be compared by the part of the design that limits them.
set path_classes {
  {FIR products} {^u_lane\d\.u_fir\.tap\[\d\]\.part\[\d\]\.(sum|carry)}
  {FIR tap sum and rounding} {^u_lane\d\.u_fir\.component\[\d\]\.}
  {FIR tap copy and history} {^u_lane\d\.u_fir\.}
  {SRAM pins} {u_macro/}
  {delay line} {^u_lane\d\.u_delay_line\.}
  {lane capture and transport} {^u_lane\d\.}
  {IDFT} {^u_bank\.u_idft\.}
  {clamp into code registers} {^u_bank\.u_branch\d\.code_}
  {polyphase branches} {^u_bank\.u_branch\d\.}
  {configuration registers} {^u_config\.}
  {register port} {^u_csr_}
  {clock gating control} {^u_clock_control\.}
  {valid pipeline} {^u_valid_pipe\.}
  {output ports} {^(dac_|csr_|scan_out)}
}

proc report_path_classes {file} {
  global path_classes
  set worst {}
  set count {}
  set failing {}
  foreach pin [concat [get_pins -of_objects [all_registers] -filter "direction == input"] [all_outputs]] {
    set name [get_full_name $pin]
    if {[regexp {/(CLK|SE|SI|rclk|wclk)$} $name]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e6} continue
    foreach {class pattern} $path_classes {
      if {![regexp $pattern $name]} continue
      if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $name]
      }
      dict incr count $class
      if {$slack < 0} {
        dict incr failing $class
      }
      break
    }
  }
  set channel [open $file w]
  foreach {class pattern} $path_classes {
    if {![dict exists $worst $class]} continue
    lassign [dict get $worst $class] slack name
    set line [format "%-28s endpoints %5d failing %4d worst %7.1f ps at %s" $class [dict get $count $class] \
      [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}] $slack $name]
    puts "class $line"
    puts $channel $line
  }
  close $channel
}

