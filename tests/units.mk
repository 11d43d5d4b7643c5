# UNIT AND LANE TESTS OF THE CLOCK GATES
CHECKS_DIR ?= build/checks
# The bad cases run at four taps alone, since none of the faults depends on the tap count.
LANE_GATES_CASE_TAPS ?= 4

.PHONY: check-held-word check-held-word-cases check-lane-gates check-lane-gates-cases

check-held-word:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; tests/held_word/check.sh $(CHECKS_DIR)/held_word | tee $(CHECKS_DIR)/logs/held_word.log

check-held-word-cases:
	$(call expect_failure,held_word_valid_through_stop,tests/held_word/check.sh $(CHECKS_DIR)/held_word_valid_through_stop \
	  tests/cases/held_word_valid_through_stop.patch,first_read:)
	$(call expect_failure,held_word_offset_gate,tests/held_word/check.sh $(CHECKS_DIR)/held_word_offset_gate \
	  tests/cases/held_word_offset_gate.patch,due_word:)
	$(call expect_failure,held_word_six_bits,tests/held_word/check.sh $(CHECKS_DIR)/held_word_six_bits \
	  tests/cases/held_word_six_bits.patch,due_word:)
	$(call expect_failure,held_word_write_gate_late,tests/held_word/check.sh $(CHECKS_DIR)/held_word_write_gate_late \
	  tests/cases/held_word_write_gate_late.patch,write_gate:)

check-lane-gates:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; tests/lane_gates/check.sh $(CHECKS_DIR)/lane_gates | tee $(CHECKS_DIR)/logs/lane_gates.log

LANE_GATES = LANE_GATES_TAPS=$(LANE_GATES_CASE_TAPS) tests/lane_gates/check.sh
check-lane-gates-cases:
	$(call expect_failure,lane_gates_no_first_enable,$(LANE_GATES) $(CHECKS_DIR)/lane_gates_no_first_enable \
	  tests/cases/lane_gates_no_first_enable.patch,disabled_write: lane 0 started)
	$(call expect_failure,lane_gates_loaded_port_reset,$(LANE_GATES) $(CHECKS_DIR)/lane_gates_loaded_port_reset \
	  tests/cases/lane_gates_loaded_port_reset.patch,port_reset: lane)
	$(call expect_failure,lane_gates_tap_gate_no_reset,$(LANE_GATES) $(CHECKS_DIR)/lane_gates_tap_gate_no_reset \
	  tests/cases/lane_gates_tap_gate_no_reset.patch,reset_copy: lane 0)
	$(call expect_failure,cdpc_tb_config_gate_no_reset,$(LANE_GATES) $(CHECKS_DIR)/cdpc_tb_config_gate_no_reset \
	  tests/cases/cdpc_tb_config_gate_no_reset.patch,reset_values: ENABLE reads 0000000f)
	$(call expect_failure,cdpc_tb_tap_copy_same_cycle,$(LANE_GATES) $(CHECKS_DIR)/cdpc_tb_tap_copy_same_cycle \
	  tests/cases/cdpc_tb_tap_copy_same_cycle.patch,tap_write: lane 0 copy)
