# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its arcs carry 10% more on top of the 5% above: its clock-to-output delays
# (-cell_delay) and its setup and hold checks (-cell_check). A check takes the late factor in a setup check and the early
# factor in a hold check, so both check factors are 1.15, and each check is 15% harder than the view's.
set_timing_derate -early 0.85 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.15 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.15 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.15 -cell_check [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {dac_valid dac_i[*] dac_q[*]}]
set_load 2 [get_ports {csr_ack csr_rdata[*] scan_out[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set reg_clk_arrival [at_mean_arrival reg_clk]

# SUBCARRIER INPUTS
set_input_delay {*}$clk_arrival -max 400 [get_ports {sc_valid sc_i[*] sc_q[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {sc_valid sc_i[*] sc_q[*]}]

# DAC OUTPUTS
set_output_delay {*}$clk_arrival -max 500 [get_ports {dac_valid dac_i[*] dac_q[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {dac_valid dac_i[*] dac_q[*]}]

# REGISTER PORT
set_input_delay {*}$reg_clk_arrival -max 2000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$reg_clk_arrival -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$reg_clk_arrival -max 2000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$reg_clk_arrival -min 0 [get_ports {csr_ack csr_rdata[*]}]

# SCAN
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_arrival -max 400 $core_chains
set_input_delay {*}$clk_arrival -min 0 $core_chains
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_arrival -max 500 $core_chain_outputs
set_output_delay {*}$clk_arrival -min 0 $core_chain_outputs
set_input_delay {*}$reg_clk_arrival -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_clk_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_clk_arrival -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_clk_arrival -min 0 [get_ports {scan_out[8]}]

# scan_en and test_mode are static in use; where they are left free, the crossing bound covers their paths to reg_clk.
set_input_delay {*}$clk_arrival -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_en test_mode}]

# CROSSINGS
# Only synchronized handshakes and the data that they qualify cross between clk and reg_clk; one functional clk period
# bounds their skew, in the shift mode too.
set crossing_bound 833
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# A synchronizer resolves the crossing, so no hold relation exists between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# The reset pins are asynchronous. A zero delay on the clock that each resets first gives their paths a start, and the bound below replaces the clocked check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# Both resets enter through two-flop synchronizers, or in test mode reach the synchronous resets directly; one clk period bounds them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The synchronizers take the pins at any time, so the pins have no hold relation to a clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
