source flow/common.tcl
source flow/backend.tcl
set_thread_count 4
set corner $::env(CORNER)
set mode $::env(MODE)
open_corners $::env(DATABASE) [list $corner]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  puts "ESTIMATE placement parasitics"
  estimate_parasitics -placement
}
set clock_tree_built 1
tee -variable messages [list read_sdc constraints/$mode.sdc]
if {[regexp {(WARNING|ERROR) STA-} $messages]} {
  error "constraints/$mode.sdc does not read cleanly"
}
suppress_message STA 1010

proc put {name value} { puts "FIGURE ${::mode}_${::corner}_$name $value" }
proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }

# Worst path of a selection: slack, start and end. The search gives a path for each path group.
proc worst {label side args} {
  set found ""
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack eq "" || [string is double -strict $slack] == 0} continue
    if {$found eq "" || $slack < [lindex $found 0]} {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set found [list $slack $start $end]
    }
  }
  if {$found eq ""} {
    put $label none
    return
  }
  put $label "[format %.1f [lindex $found 0]] [lindex $found 1] [lindex $found 2]"
}

# Latest or earliest arrival at a pin over both edges, in ps.
proc arrival {pin side} {
  set found ""
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
    if {$path eq "NULL" || $path eq ""} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  return $found
}

report_worst_slack -max
put setup_wns [format %.1f [worst_slack $corner max]]
put hold_wns [format %.1f [worst_slack $corner min]]
foreach clock {clk reg_clk} {
  put mean_arrival_$clock [format %.1f [mean_clock_arrival $clock]]
}

if {$mode eq "func"} {
  # PORT BUDGETS
  set sc [get_ports {sc_valid sc_i[*] sc_q[*]}]
  set dac [get_ports {dac_valid dac_i[*] dac_q[*]}]
  set csr_in [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
  set csr_out [get_ports {csr_ack csr_rdata[*]}]
  worst sc_setup max -from $sc
  worst sc_hold min -from $sc
  worst dac_setup max -to $dac
  worst dac_hold min -to $dac
  worst csr_in_setup max -from $csr_in
  worst csr_in_hold min -from $csr_in
  worst csr_out_setup max -to $csr_out
  worst csr_out_hold min -to $csr_out
  worst scan_in_setup max -from [get_ports {scan_in[*]}]
  worst scan_out_setup max -to [get_ports {scan_out[*]}]
  worst reset_setup max -from [get_ports {rst_n reg_rst_n}]
  worst crossing_reg_clk_to_clk max -from [get_clocks reg_clk] -to [get_clocks clk]
  worst crossing_clk_to_reg_clk max -from [get_clocks clk] -to [get_clocks reg_clk]
}

if {$mode eq "shift"} {
  # SCAN ENABLE
  # Every SE pin but the spare flops', whose scan inputs are tied.
  set se_pins {}
  foreach pin [get_pins -hierarchical */SE] {
    if {![string match spare_* [get_full_name $pin]]} {
      lappend se_pins $pin
    }
  }
  put se_pins [llength $se_pins]
  set gate_pins [lmap pin $se_pins { expr {[string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]] ? $pin : [continue]} }]
  put se_gate_pins [llength $gate_pins]
  set scan_en [get_ports scan_en]
  worst scan_en_setup_clk max -from $scan_en -to [get_clocks clk]
  worst scan_en_setup_reg_clk max -from $scan_en -to [get_clocks reg_clk]
  worst scan_en_hold min -from $scan_en
  worst scan_en_hold_clk min -from $scan_en -to [get_clocks clk]
  worst scan_en_hold_reg_clk min -from $scan_en -to [get_clocks reg_clk]
  worst se_pins_setup max -to $se_pins
  worst se_pins_hold min -to $se_pins

  set worst_slew 0.0
  set worst_pin ""
  set latest 0.0
  set latest_pin ""
  foreach pin $se_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    set time [arrival $pin max]
    if {$time ne "" && $time > $latest} {
      set latest $time
      set latest_pin [get_full_name $pin]
    }
  }
  put se_slew "[format %.1f $worst_slew] $worst_pin"

  # The tree from the buffer at the pin: the latest SE arrival less the arrival at that buffer's input.
  set buffer_inputs {}
  foreach iterm [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend buffer_inputs [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  put scan_en_pin_loads [join [lmap pin $buffer_inputs { get_full_name $pin }] ,]
  set start [arrival [lindex $buffer_inputs 0] max]
  put se_latest "[format %.1f $latest] $latest_pin"
  put se_tree [format %.1f [expr {$latest - $start}]]
}
puts "timing: done"
