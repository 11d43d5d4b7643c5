# Settings with the load bound of NAND2xp33 raised from 5.9 to 6.9 fF and the RVT INV ceiling from 70 to 90 ps.
# LIBRARIES
set corner SS
set threshold_flavours {RVT LVT SLVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set macro_master fakeregfile_128x64

# FLOORPLAN
set utilization 0.54
set aspect_ratio 1.4                    ;# core height over core width
set core_margin 1.08
set site asap7sc7p5t
set channel_width 15.0                  ;# between the two SRAMs of a pair
set macro_halo 0.5
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Lane, half of the core, and the SRAM's place in its pair.
set lanes {
  0 {north flush}
  1 {north east}
  2 {south flush}
  3 {south east}
}
set pair_centre {north 0.75 south 0.25}  ;# fraction of the core height
set orientations {flush MY east R0}     ;# the pins, on the LEF's left edge, face the channel

set pin_sides {
  sc_valid west  sc_i west  sc_q west
  dac_valid east  dac_i east  dac_q east
  clk north  rst_n north  reg_clk north  reg_rst_n north
  csr_req north  csr_we north  csr_addr north  csr_wdata north  csr_ack north  csr_rdata north
  scan_en north  test_mode north  scan_in north  scan_out north
}
set pin_layers {west M6 east M4 north M5}

# SPARE CELLS
# One group builds a small logic change. The kit has no two-input multiplexer, so the AND-OR with an inverter stands in.
set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group {
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  ao AO21x1_ASAP7_75t_R
  oa OA21x2_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
# Grids in fractions of the core, a group at the centre of each grid cell. The second grid doubles the density over the
# FIRs and the bank, east of the SRAM pairs.
set spare_grids {
  core {x {0 1} y {0 1} columns 6 rows 8}
  datapath {x {0.4 0.9} y {0.1 0.9} columns 3 rows 4}
}
set spare_channels 1                    ;# one group in the middle of each SRAM pair's channel

# POWER GRID
set supply_layer M9
set strap_layers {
  M5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 0.128 pitch 5.4 offset 1.0}
  M8 {width 1.6 spacing 0.4 pitch 10.8 offset 2.0}
  M9 {width 1.6 spacing 0.4 pitch 10.8 offset 2.0}
}
set macro_power_mw 3.6                 ;# 3 mW at 1.0 GHz, scaled to the access rate at 1.2 GHz
set input_activity 0.5                  ;# random samples at full load
set drop_limit_pct 3.0

# SCAN
set scan_masters {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_keep {u_*reset_sync*}
set scan_chains {clk 8 reg_clk 1}       ;# chains per clock, in scan_in order

# PLACEMENT
set place_density 0.62
set min_routing_layer M2
set max_routing_layer M7

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_leaf_buffer BUFx12f_ASAP7_75t_L      ;# a leaf of 30 flops keeps its edge under 60 ps at TT
set clock_pin_buffer BUFx12_ASAP7_75t_L
set clock_sram_buffer BUFx12f_ASAP7_75t_L
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_cluster_size 30
set clock_cluster_diameter 40          ;# um
set clock_wire_layer M5
set clock_routing_layers M4-M7
set clock_slew_target 50                ;# ps at SS on placement parasitics, which read about 4 ps over the routed slew

# TIMING REPAIR
set repair_corners {SS FF}
set report_corners {SS FF TT}
set setup_margin 5
set hold_margin 20                      ;# ps; routed hold came out 7 ps under the estimate at global route, and faster cells cut it

# ROUTING
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# FILL
# Decap cells carry M1 shapes that the routed wires do not avoid, so the fill after routing is plain filler, in each
# flavour so that the implants match on both sides.
set fill_masters {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# THRESHOLD RECOVERY
set recovery_thresholds {300 200 150 100 70 50}   ;# ps of setup slack, one pass each
set slvt_ceiling_pct 25
set rvt_floor_pct 30

# SIZE RECOVERY
set resize_thresholds {200 120 80 50 30}         ;# ps of setup slack, one pass each
set resize_slew_ceiling 60                        ;# ps; a cell with a slower edge keeps its size

# SMALL SIZES
# Families with an xp size of their own function, by their share of the standard-cell power. A ceiling per family and
# flavour guards the small size's edge at SS: below it each of the family's swaps keeps at least half its internal
# energy saving with four receivers of the same flavour at the slower edge. The load bounds hold each small size at SS
# to 0.8 of the load at which its edge reaches the library's 320 ps, with the RVT bound used for every flavour. Both are
# derived by flow/small_size_energy.py from the Liberty tables, in the run record.
set small_size_families {XNOR2 XOR2 INV NOR2 NAND2 OAI21 AOI21}
set small_size_thresholds {100 40 15}            ;# ps of setup slack, one pass each
set small_size_margins {max 10 min 5}             ;# ps above the floors; routing again moved trial S1's worst path 5.3 ps
set small_size_slew_ceilings {
  XNOR2 {R 140 L 60 SL 40}
  XOR2 {R 140 L 60 SL 40}
  INV {R 90 L 30 SL 20}
  NOR2 {R 80 L 40 SL 30}
  NAND2 {R 80 L 40 SL 30}
  OAI21 {R 110 L 50 SL 30}
  AOI21 {R 100 L 50 SL 30}
}
set small_size_load_bounds {
  XNOR2xp5 8.9  XOR2xp5 8.9
  INVxp67 12.0  INVxp33 6.0
  NOR2xp67 12.1  NOR2xp33 6.1
  NAND2xp67 11.6  NAND2xp5 11.8  NAND2xp33 6.9
  OAI21xp5 9.0  OAI21xp33 6.0
  AOI21xp5 9.0  AOI21xp33 6.0
}
