# TESTS
PYTHON ?= python3
SIGNOFF_JOBS ?= 8
# The RTL's own tests run beside the flow, whose synthesis holds a single thread for minutes.
CI_STEPS = model vectors function gating+flow early floorplan

.PHONY: ci $(addprefix ci-,$(subst +, ,$(CI_STEPS)))

ci:
	@tests/ci.sh $(CI_STEPS)

# MODEL
ci-model:
	$(PYTHON) model/coefficients.py
	$(PYTHON) model/test_model.py
	@if $(PYTHON) model/test_model.py --perturb-coefficient 9 > build/logs/model_perturbed.log 2>&1; then \
	  echo "model self-test passed with a perturbed coefficient"; exit 1; fi
	@echo "model self-test fails on a perturbed coefficient, as it should"

# The committed vector files must be what the model writes today.
ci-vectors:
	@rm -rf build/vectors && mkdir -p build/vectors
	$(PYTHON) model/make_vectors.py --directory build/vectors
	@for file in build/vectors/*.hex; do cmp $$file tests/cases/$$(basename $$file); done
	@echo "vector files match the model"

# FUNCTION
ci-function:
	signoff run signoff/cdpc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# OWN TESTS OF THE RTL
ci-gating: check-clock-gating check-clock-gating-cases check-four-state check-four-state-cases check-stale-words \
  check-stale-words-cases check-register-port check-register-port-cases check-reset-mutant check-reset-mutant-cases \
  check-position-mutant check-position-mutant-cases check-held-word check-held-word-cases check-lane-gates \
  check-lane-gates-cases check-small-size-settings check-small-size-settings-cases

# SMALL SIZES
# The size-recovery stage's slew ceilings and load bounds must be what the Liberty tables give.
.PHONY: check-small-size-settings check-small-size-settings-cases
check-small-size-settings:
	$(PYTHON) flow/small_size_energy.py --check flow/settings.tcl

check-small-size-settings-cases:
	$(call expect_failure,settings_small_sizes_wrong,$(PYTHON) flow/small_size_energy.py --check \
	  tests/cases/settings_small_sizes_wrong.tcl,load_bounds: tests/cases/settings_small_sizes_wrong.tcl sets NAND2xp33)

# MUTANT 107
.PHONY: check-reset-mutant check-reset-mutant-cases
check-reset-mutant:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; tests/reset_mutant/check.sh $(CHECKS_DIR)/reset_mutant | tee $(CHECKS_DIR)/logs/reset_mutant.log

check-reset-mutant-cases:
	$(call expect_failure,reset_mutant_lane_unheld,tests/reset_mutant/check.sh $(CHECKS_DIR)/reset_mutant_lane_unheld \
	  tests/cases/reset_mutant_lane_unheld.patch,window: outputs)

# MUTANT 6
.PHONY: check-position-mutant check-position-mutant-cases
check-position-mutant:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; tests/position_mutant/check.sh $(CHECKS_DIR)/position_mutant | tee $(CHECKS_DIR)/logs/position_mutant.log

check-position-mutant-cases:
	$(call expect_failure,position_mutant_fill_reset,tests/position_mutant/check.sh $(CHECKS_DIR)/position_mutant_fill_reset \
	  tests/cases/stale_words_fill_reset.patch,outputs:)

# REGISTER PORT
REGISTER_PORT_DIR ?= build/register-port-tests

.PHONY: check-register-port check-register-port-cases
check-register-port:
	@mkdir -p $(REGISTER_PORT_DIR)
	tests/register_port/check.sh $(REGISTER_PORT_DIR)/clean

check-register-port-cases:
	$(call expect_failure,register_port_write_data_bit26,tests/register_port/check.sh $(REGISTER_PORT_DIR)/write_data_bit26 \
	  tests/cases/register_port_write_data_bit26.patch,write_bits:)
	$(call expect_failure,register_port_request_sync_edge,tests/register_port/check.sh $(REGISTER_PORT_DIR)/request_sync_edge \
	  tests/cases/register_port_request_sync_edge.patch,switch_cycle:)
	$(call expect_failure,register_port_capture_accept,tests/register_port/check.sh $(REGISTER_PORT_DIR)/capture_accept \
	  tests/cases/register_port_capture_accept.patch,held_fields:)
	$(call expect_failure,register_port_busy_reset,tests/register_port/check.sh $(REGISTER_PORT_DIR)/busy_reset \
	  tests/cases/register_port_busy_reset.patch,reset_accept:)
	$(call expect_failure,register_port_tap_copy_bypass,tests/register_port/check.sh $(REGISTER_PORT_DIR)/tap_copy_bypass \
	  tests/cases/register_port_tap_copy_bypass.patch,tap_switch:)

# FLOW THROUGH PLACEMENT
ci-flow: place

ci-early: $(FLOW_DIR)/place.odb
	signoff run signoff/cdpc.toml --early $(FLOW_DIR)/place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

ci-floorplan: check-floorplan check-floorplan-cases check-sram-derates check-sram-derates-cases
