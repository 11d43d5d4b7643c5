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
except = ["spare_*_flop"]
reason = "the ECO keeps each spare's name and joins six spare flops to the clock tree at its leaves, as the four clamp stage flops, the CLIP flop and the select flop of address 0x02; build/eco2/final_spares.txt names them"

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

# The register-port bench expects release 2.0.1's ID value, so it is no extra bench of this level.
