include = ["signoff/cdpc.limits.toml", "signoff/cdpc.common.toml"]
design = "build/eco2/src/design.json"

[vars]
eco = "build/eco2"

[files]
synth = "$eco/flow/results/asap7/cdpc/base/1_2_yosys.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# FROZEN LAYOUT
# Release 2.1 wires spare cells into the routed release 2.0.1 database in metal only. M8, M9 and the cuts below each
# (V7 from M7, V8 from M8) carry only the power grid.
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_38_flop", "spare_44_flop", "spare_42_flop", "spare_56_flop", "spare_50_flop", "spare_13_flop"]
reason = "the ECO keeps each spare's name and joins six spare flops to the clock tree at its leaves: the clamp stage flops of branch pairs 0 to 3, the CLIP flop and the select flop of address 0x02, in that order, as eco/eco2_plan.py places them"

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

# CROSSINGS
# As for release 2.0.1, with the new select flop among the captured fields.
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request", "u_csr_core.ack"]
reason = "four-phase handshake of the register port, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.write", "u_csr_port.select", "spare_13_flop", "u_csr_port.write_data"]
reason = "request fields captured in reg_clk flops and held until the core's acknowledge has fallen; the core reads them only on the synchronized request. spare_13_flop is the select flop of address 0x02"

[[crossing]]
scheme = "qualified"
from = ["u_csr_core.read_data"]
reason = "held by the core from its acknowledge until the request falls; the port loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, synchronized for assertion and release into clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register reset pin, synchronized for assertion and release into reg_clk and into clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test_mode the synchronizers are bypassed and the tester drives both reset pins as synchronous inputs of the test clocks, changing them away from the clock edges; the SDC bounds their paths to one clk period"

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

# The register-port bench expects release 2.0.1's ID value, so it is no extra bench of this level.
