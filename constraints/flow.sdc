# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# scan_en and test_mode stay free here, so that placement and repair also see the shift and bypass paths.
source constraints/cdpc.sdc

# TEST CONTROLS
# scan_en and test_mode settle long before the clock edges of a shift or a capture, so half the shift period bounds their
# trees; the sign-off modes hold both by case analysis instead.
set_max_delay 5000 -from [get_ports {scan_en test_mode}]
