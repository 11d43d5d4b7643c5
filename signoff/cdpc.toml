include = ["signoff/cdpc.limits.toml", "signoff/cdpc.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/cdpc/base/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# OWN TESTS AGAINST PLANTED FAULTS
[[fault]]
patch = "tests/cases/clock_gating_test_enable.patch"
command = "make check-clock-gating"
says = "FAIL test_enable: lane 0"

[[fault]]
patch = "tests/cases/clock_gating_flush.patch"
command = "make check-clock-gating"
says = "FAIL flush: lane 1 passed"

[[fault]]
patch = "tests/cases/clock_gating_flush_condition.patch"
command = "make check-clock-gating"
says = "FAIL flush: lane 2 passed"

[[fault]]
patch = "tests/cases/clock_gating_lane_enable.patch"
command = "make check-clock-gating"
says = "FAIL lane_enable: lane 1"

[[fault]]
patch = "tests/cases/stale_words_fill_reset.patch"
command = "make check-stale-words"
says = "FAIL stale_words:"
