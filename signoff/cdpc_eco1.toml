include = ["signoff/cdpc.limits.toml", "signoff/cdpc.common.toml"]
design = "build/eco1/src/design.json"

[vars]
eco = "build/eco1"

[files]
synth = "$eco/flow/results/asap7/cdpc/base/1_2_yosys.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# FROZEN LAYOUT
# Release 1.1 is an ECO on the routed release 1.0 database: three clamp cells at each of the sixteen code registers.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO SIZE
# Each code register gets two NOR3 and one AO31: 48 cells. Each clamp reads the register's eight data nets, drives
# two new nets between its cells and a new net into bit 0: 11 nets per code, 176 in all.
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 182
