include = ["signoff/cdpc.limits.toml", "signoff/cdpc.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/cdpc/base/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# CAPTURED REQUEST FIELDS
[[crossing]]
scheme = "qualified"
from = ["u_csr_port.write", "u_csr_port.select", "u_csr_port.write_data"]
reason = "request fields captured in reg_clk flops and held until the core's acknowledge has fallen; the core reads them only on the synchronized request"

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

[[fault]]
patch = "tests/cases/clock_gating_enable_or_reset.patch"
command = "make check-clock-gating"
says = "FAIL lane_enable: lane 0"

[[fault]]
patch = "tests/cases/lane_flush_bit3.patch"
command = "make check-clock-gating"
says = "FAIL flush: lane 1 passed"

[[fault]]
patch = "tests/cases/clock_gating_sram_test_enable.patch"
command = "make check-clock-gating"
says = "FAIL scan_open: sram 0 write"

[[fault]]
patch = "tests/cases/clock_gating_config_test_enable.patch"
command = "make check-clock-gating"
says = "FAIL scan_open: ENABLE"

[[fault]]
patch = "tests/cases/clock_gating_sram_read_open.patch"
command = "make check-clock-gating"
says = "FAIL full_rate: sram 0 read"

[[fault]]
patch = "tests/cases/clock_gating_copy_early.patch"
command = "make check-clock-gating"
says = "FAIL tap_copy: copy 0"

[[fault]]
patch = "tests/cases/clock_gating_held_valid.patch"
command = "make check-clock-gating"
says = "FAIL sram_read: sram 0 read"

[[fault]]
patch = "tests/cases/register_port_write_data_bit26.patch"
command = "make check-register-port"
says = "FAIL write_bits: register 18 reads 00000000"

[[fault]]
patch = "tests/cases/register_port_request_sync_edge.patch"
command = "make check-register-port"
says = "FAIL switch_cycle: lane 0 enabled"

[[fault]]
patch = "tests/cases/register_port_capture_accept.patch"
command = "make check-register-port"
says = "FAIL held_fields: register 20 reads 00000000"

[[fault]]
patch = "tests/cases/register_port_busy_reset.patch"
command = "make check-register-port"
says = "FAIL reset_accept: register 10 reads 00000000"

[[fault]]
patch = "tests/cases/register_port_tap_copy_bypass.patch"
command = "make check-register-port"
says = "FAIL tap_switch: TAP_0_0 written in cycle s ="

[[fault]]
patch = "tests/cases/reset_mutant_lane_unheld.patch"
command = "make check-reset-mutant"
says = "FAIL window: outputs"

[[fault]]
name = "position_mutant_fill_reset"
patch = "tests/cases/stale_words_fill_reset.patch"
command = "make check-position-mutant"
says = "FAIL outputs:"

[[fault]]
patch = "tests/cases/held_word_valid_through_stop.patch"
command = "make check-held-word"
says = "FAIL first_read:"

[[fault]]
patch = "tests/cases/held_word_offset_gate.patch"
command = "make check-held-word"
says = "FAIL due_word:"

[[fault]]
patch = "tests/cases/lane_gates_no_first_enable.patch"
command = "make check-lane-gates"
says = "FAIL disabled_write: lane 0 started"

[[fault]]
patch = "tests/cases/lane_gates_tap_gate_no_reset.patch"
command = "make check-lane-gates"
says = "FAIL reset_copy: lane 0"

# BENCH AGAINST PLANTED FAULTS
[[fault]]
patch = "tests/cases/cdpc_tb_tap_copy_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/cdpc_tb_enable_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/cdpc_tb_clip_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/cdpc_tb_clip_not_sticky.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/cdpc_tb_clip_old_id.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/cdpc_tb_clip_stage_branch.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/cdpc_tb_config_gate_no_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/cdpc_tb_tap_copy_same_cycle.patch"
fails = "bench"

# EXTRA BENCH
# reg_clk runs at its own 5.0 ns here, asynchronous to clk.
[[extra_bench]]
top = "register_port_tb"
files = ["tests/register_port/register_port_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
