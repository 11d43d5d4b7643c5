include = ["signoff/cdpc.limits.toml", "signoff/cdpc.common.toml"]
design = "build/eco2/src/design.json"

[vars]
eco = "build/eco2"

[files]
synth = "$eco/flow/results/asap7/cdpc/base/1_2_yosys.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# FROZEN LAYOUT
# Release 2.1 wires spare cells into the routed release 2.0.1 database in metal only. The edit's wires lie on M1 to M6,
# so M7, M8, M9 and the cuts from M6 up are held.
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
except = ["spare_38_flop", "spare_44_flop", "spare_42_flop", "spare_56_flop", "spare_50_flop", "spare_13_flop"]
reason = "six spare flops join the clock tree at its leaves under their spare names: the stage flops u_bank.clip_stage[0] to [3] on the bank's gated clock, u_config.clip on the free clk of the configuration registers and u_csr_port.select[22] on reg_clk"

# CAPTURED REQUEST FIELDS
# The select flop of address 0x02 is the spare flop spare_13_flop in the layout.
[[crossing]]
scheme = "qualified"
from = ["u_csr_port.write", "u_csr_port.select", "u_csr_port.write_data", "spare_13_flop"]
reason = "request fields captured in reg_clk flops and held until the core's acknowledge has fallen; the core reads them only on the synchronized request"

# ECO SIZE
# Every cell keeps its master and place.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# BENCH AGAINST PLANTED FAULTS
# Each is the bench's fault patch of the copy, with its paths moved under the build folder.
[[fault]]
patch = "$eco/faults/cdpc_eco2_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "$eco/faults/cdpc_eco2_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "$eco/faults/cdpc_eco2_old_id.patch"
fails = "bench"

[[fault]]
patch = "$eco/faults/cdpc_eco2_stage_branch.patch"
fails = "bench"

# EXTRA BENCH
# The copy's register-port testbench, patched for ID version 0x02. reg_clk runs at its own 5.0 ns, asynchronous to clk.
[[extra_bench]]
top = "register_port_tb"
files = ["$eco/src/tests/register_port/register_port_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
