# OWN CHECKS
# The checks judge the final database that sign-off reads, and its extracted parasitics where sign-off has written them.
OWN_CHECKS_MK := $(lastword $(MAKEFILE_LIST))
CHECKS_DIR ?= build/checks
FLOW_DIR ?= build/flow
CHECK_ODB ?= $(FLOW_DIR)/final.odb
CHECK_PARASITICS ?= build/signoff/cdpc/parasitics
VIEWS_DIR ?= build/views
# After an ECO, the list of the spares that it wired
SPARES_USED ?=
# Version field of the ID register, in hex
ID_VERSION ?= 02
# Open items: the project's rows are those whose key has no colon
PENDING ?= tb/pending

.PHONY: own-checks own-checks-cases
.PHONY: check-scan-shift check-four-state check-clock-tree check-vt-mix check-idle-power check-clock-gating
.PHONY: check-scan-shift-cases check-four-state-cases check-clock-tree-cases check-vt-mix-cases check-idle-power-cases
.PHONY: check-clock-gating-cases check-stale-words check-stale-words-cases check-spare-cells check-spare-cells-cases
.PHONY: check-ir-drop check-ir-drop-cases check-views check-views-cases
.PHONY: check-standard-cell-power check-standard-cell-power-cases
.PHONY: check-recovery-floors check-recovery-floors-cases check-sram-derates-routed check-sram-derates-routed-cases

check-scan-shift:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; SPARES_USED=$(SPARES_USED) tests/scan_shift/check.sh $(CHECK_ODB) $(CHECKS_DIR)/scan_shift \
	  | tee $(CHECKS_DIR)/logs/scan_shift.log

check-four-state:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; ID_VERSION=$(ID_VERSION) tests/four_state/check.sh $(CHECKS_DIR)/four_state \
	  | tee $(CHECKS_DIR)/logs/four_state.log

check-clock-tree:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; tests/clock_tree/check.sh $(CHECK_ODB) $(CHECKS_DIR)/clock_tree $(CHECK_PARASITICS) | tee $(CHECKS_DIR)/logs/clock_tree.log

check-vt-mix:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; DATABASE=$(CHECK_ODB) openroad -no_init -threads 1 -exit tests/vt_mix/vt_mix.tcl 2>&1 | tee $(CHECKS_DIR)/logs/vt_mix.log

check-idle-power:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; tests/idle_power/check.sh $(CHECK_ODB) $(CHECKS_DIR)/idle_power $(CHECK_PARASITICS) | tee $(CHECKS_DIR)/logs/idle_power.log

# The full-load figure that check-idle-power writes, from its last run. While it is over the bar, the row
# standard_cells_full_load_mw of the pending list holds the check open, on its full_load item alone.
IDLE_POWER_FIGURE = $(CHECKS_DIR)/idle_power/full_load.txt
OPEN_ROWS += check-standard-cell-power:standard_cells_full_load_mw:full_load
check-standard-cell-power:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; python3 tests/standard_cell_power/check.py $(IDLE_POWER_FIGURE) | tee $(CHECKS_DIR)/logs/standard_cell_power.log

# Static drop on the workload's activity, which check-idle-power dumps, with each SRAM at its full-load figure.
IR_DROP = DATABASE=$(CHECK_ODB) WORKLOAD_VCD=$(CHECKS_DIR)/idle_power/workload.vcd SCOPE=power_tb/bench/dut \
  SPEF=$(CHECK_PARASITICS)/TT.spef OUTPUT=$(CHECKS_DIR)/ir_drop
check-ir-drop:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; $(IR_DROP) openroad -no_init -threads 4 -exit tests/ir_drop/ir_drop.tcl 2>&1 | tee $(CHECKS_DIR)/logs/ir_drop.log

check-clock-gating:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; tests/clock_gating/check.sh $(CHECKS_DIR)/clock_gating | tee $(CHECKS_DIR)/logs/clock_gating.log

check-stale-words:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; tests/delay_line/check.sh $(CHECKS_DIR)/stale_words | tee $(CHECKS_DIR)/logs/stale_words.log

check-spare-cells:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; DATABASE=$(CHECK_ODB) LIST=$(CHECKS_DIR)/spare_cells.txt SPARES_USED=$(SPARES_USED) \
	  openroad -no_init -threads 1 -exit tests/spare_cells/check.tcl 2>&1 | tee $(CHECKS_DIR)/logs/spare_cells.log

# The recovery stages against the slack that timing repair left after routing, at each corner and side that the
# stage reports give.
# While a floor is missed, the row recovery_floor_setup_SS_ps of the pending list holds the check open on setup at SS.
FLOW_REPORTS ?= $(FLOW_DIR)
OPEN_ROWS += check-recovery-floors:recovery_floor_setup_SS_ps:setup_SS
check-recovery-floors:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; python3 tests/recovery_floors/check.py $(FLOW_REPORTS)/eco.rpt $(FLOW_REPORTS)/resize.rpt \
	  | tee $(CHECKS_DIR)/logs/recovery_floors.log

check-recovery-floors-cases:
	$(call expect_failure,recovery_floors_setup_lost,python3 tests/recovery_floors/check.py \
	  tests/cases/recovery_floors_before.txt tests/cases/recovery_floors_setup_lost.txt,setup_SS:)

check-sram-derates-routed:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; tests/sram_derates/check.sh $(CHECK_ODB) | tee $(CHECKS_DIR)/logs/sram_derates_routed.log

check-sram-derates-routed-cases:
	$(call expect_failure,sram_derates_routed_delay_only,tests/sram_derates/check.sh $(CHECK_ODB) \
	  $(CHECKS_DIR)/sram_derates_routed_delay_only tests/cases/sram_derates_delay_only.patch,setup:)

# The hand-off's timing models against the routed database that they were written from.
check-views:
	@mkdir -p $(CHECKS_DIR)/logs
	set -o pipefail; tests/views/check.sh $(VIEWS_DIR) $(CHECK_ODB) $(CHECKS_DIR)/views | tee $(CHECKS_DIR)/logs/views.log

# All of them run even when one fails, so that one table holds every result; the target fails afterwards. A failure
# that a row of the pending list holds open is printed as OPEN and does not fail it, and a row whose check passes does.
OWN_CHECKS = check-scan-shift check-four-state check-clock-tree check-vt-mix check-idle-power check-standard-cell-power \
  check-ir-drop check-clock-gating check-stale-words check-held-word check-lane-gates check-spare-cells check-views \
  check-recovery-floors check-sram-derates-routed
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(OWN_CHECKS_MK) -f tests/units.mk $$check || failed="$$failed $$check"; done; \
	  { echo "database $(CHECK_ODB)"; grep -h "^RESULT" $(foreach check,$(OWN_CHECKS),$(CHECKS_DIR)/logs/$(subst -,_,$(check:check-%=%)).log); } \
	    > $(CHECKS_DIR)/results.txt || true; \
	  status=0; CHECKS="$(OWN_CHECKS)" FAILED="$$failed" OPEN_ROWS="$(OPEN_ROWS)" PENDING=$(PENDING) LOGS=$(CHECKS_DIR)/logs \
	    tests/open_rows.sh >> $(CHECKS_DIR)/results.txt || status=1; \
	  cat $(CHECKS_DIR)/results.txt; \
	  exit $$status

# BAD CASES
# A bad case passes only when its check fails, and on the item named after the colon.
define expect_failure
	@mkdir -p $(CHECKS_DIR)/logs
	@log=$(CHECKS_DIR)/logs/$(1).log; \
	  if $(2) > $$log 2>&1; then echo "$(1): passed, should fail (see $$log)"; exit 1; fi; \
	  if ! grep -q "^FAIL $(3)" $$log; then echo "$(1): did not fail on $(3) (see $$log)"; exit 1; fi; \
	  echo "$(1): fails on $(3) as it should"
endef

check-scan-shift-cases:
	$(call expect_failure,scan_shift_swap,tests/scan_shift/check.sh $(CHECK_ODB) $(CHECKS_DIR)/scan_shift_swap tests/cases/scan_shift_swap.tcl,chain1:)
	$(call expect_failure,scan_shift_inverter,tests/scan_shift/check.sh $(CHECK_ODB) $(CHECKS_DIR)/scan_shift_inverter tests/cases/scan_shift_inverter.tcl,chain2:)
	$(call expect_failure,scan_shift_wired_spare,SPARES_USED=tests/cases/scan_shift_wired_spare.txt tests/scan_shift/check.sh $(CHECK_ODB) $(CHECKS_DIR)/scan_shift_wired_spare,chains: spare_5_flop)

check-four-state-cases:
	$(call expect_failure,four_state_rdata_reset,tests/four_state/check.sh $(CHECKS_DIR)/four_state_rdata_reset tests/cases/four_state_rdata_reset.patch,csr_rdata:)
	$(call expect_failure,four_state_delay_gate_reset,tests/four_state/check.sh $(CHECKS_DIR)/four_state_delay_gate_reset tests/cases/four_state_delay_gate_reset.patch,config: DELAY_0)
	$(call expect_failure,four_state_copy_gate_reset,tests/four_state/check.sh $(CHECKS_DIR)/four_state_copy_gate_reset tests/cases/four_state_copy_gate_reset.patch,tap_copy: lane 0)

check-clock-tree-cases:
	$(call expect_failure,clock_tree_detour,tests/clock_tree/check.sh $(CHECK_ODB) $(CHECKS_DIR)/clock_tree_detour $(CHECK_PARASITICS) tests/cases/clock_tree_detour.tcl,skew: clk)
	$(call expect_failure,clock_tree_weak_leaf,tests/clock_tree/check.sh $(CHECK_ODB) $(CHECKS_DIR)/clock_tree_weak_leaf $(CHECK_PARASITICS) tests/cases/clock_tree_weak_leaf.tcl,slew:)

check-vt-mix-cases:
	$(call expect_failure,vt_mix_slvt,DATABASE=$(CHECK_ODB) CASE=tests/cases/vt_mix_slvt.tcl openroad -no_init -threads 1 -exit tests/vt_mix/vt_mix.tcl,slvt:)

# The swapped windows reuse the activity that check-idle-power dumped.
IDLE_POWER = DATABASE=$(CHECK_ODB) WORKLOAD_VCD=$(CHECKS_DIR)/idle_power/workload.vcd IDLE_VCD=$(CHECKS_DIR)/idle_power/idle.vcd \
  SCOPE=power_tb/bench/dut SPEF=$(CHECK_PARASITICS)/TT.spef
check-idle-power-cases:
	$(call expect_failure,idle_power_swapped,$(IDLE_POWER) CASE=tests/cases/idle_power_swapped.tcl openroad -no_init -threads 1 -exit tests/idle_power/power.tcl,ratio:)
	$(call expect_failure,idle_power_swapped_mw,$(IDLE_POWER) CASE=tests/cases/idle_power_swapped.tcl openroad -no_init -threads 1 -exit tests/idle_power/power.tcl,idle_mw:)

check-standard-cell-power-cases:
	$(call expect_failure,standard_cell_power_r6,python3 tests/standard_cell_power/check.py tests/cases/standard_cell_power_r6.txt,full_load:)
	$(call expect_failure,standard_cell_power_missing,python3 tests/standard_cell_power/check.py \
	  $(CHECKS_DIR)/standard_cell_power_missing/full_load.txt,input:)
	$(call expect_failure,standard_cell_power_result_line,python3 tests/standard_cell_power/check.py \
	  tests/cases/standard_cell_power_result_line.txt,input:)
	$(call expect_failure,standard_cell_power_estimate,python3 tests/standard_cell_power/check.py tests/cases/standard_cell_power_estimate.txt,parasitics:)

check-spare-cells-cases:
	$(call expect_failure,spare_cells_untied,DATABASE=$(CHECK_ODB) CASE=tests/cases/spare_cells_untied.tcl openroad -no_init -threads 1 -exit tests/spare_cells/check.tcl,spares:)
	$(call expect_failure,spare_cells_listed_tied,DATABASE=$(CHECK_ODB) SPARES_USED=tests/cases/spare_cells_listed_tied.txt openroad -no_init -threads 1 -exit tests/spare_cells/check.tcl,used: spare_5_nor)

check-ir-drop-cases:
	$(call expect_failure,ir_drop_heavy_sram,$(IR_DROP) CASE=tests/cases/ir_drop_heavy_sram.tcl openroad -no_init -threads 4 -exit tests/ir_drop/ir_drop.tcl,drop:)

check-clock-gating-cases:
	$(call expect_failure,clock_gating_test_enable,tests/clock_gating/check.sh $(CHECKS_DIR)/clock_gating_test_enable tests/cases/clock_gating_test_enable.patch,test_enable: lane 0)
	$(call expect_failure,clock_gating_flush,tests/clock_gating/check.sh $(CHECKS_DIR)/clock_gating_flush tests/cases/clock_gating_flush.patch,flush: lane 1 passed)
	$(call expect_failure,clock_gating_flush_condition,tests/clock_gating/check.sh $(CHECKS_DIR)/clock_gating_flush_condition tests/cases/clock_gating_flush_condition.patch,flush: lane 2 passed)
	$(call expect_failure,clock_gating_lane_enable,tests/clock_gating/check.sh $(CHECKS_DIR)/clock_gating_lane_enable tests/cases/clock_gating_lane_enable.patch,lane_enable: lane 1)
	$(call expect_failure,clock_gating_enable_or_reset,tests/clock_gating/check.sh $(CHECKS_DIR)/clock_gating_enable_or_reset tests/cases/clock_gating_enable_or_reset.patch,lane_enable: lane 0)
	$(call expect_failure,lane_flush_bit3,tests/clock_gating/check.sh $(CHECKS_DIR)/lane_flush_bit3 tests/cases/lane_flush_bit3.patch,flush: lane 1 passed)
	$(call expect_failure,clock_gating_sram_test_enable,tests/clock_gating/check.sh $(CHECKS_DIR)/clock_gating_sram_test_enable tests/cases/clock_gating_sram_test_enable.patch,scan_open: sram 0 write)
	$(call expect_failure,clock_gating_config_test_enable,tests/clock_gating/check.sh $(CHECKS_DIR)/clock_gating_config_test_enable tests/cases/clock_gating_config_test_enable.patch,scan_open: ENABLE)
	$(call expect_failure,clock_gating_sram_read_open,tests/clock_gating/check.sh $(CHECKS_DIR)/clock_gating_sram_read_open tests/cases/clock_gating_sram_read_open.patch,full_rate: sram 0 read)
	$(call expect_failure,clock_gating_copy_early,tests/clock_gating/check.sh $(CHECKS_DIR)/clock_gating_copy_early tests/cases/clock_gating_copy_early.patch,tap_copy: copy 0)
	$(call expect_failure,clock_gating_held_valid,tests/clock_gating/check.sh $(CHECKS_DIR)/clock_gating_held_valid tests/cases/clock_gating_held_valid.patch,sram_read: sram 0 read)

check-stale-words-cases:
	$(call expect_failure,stale_words_fill_reset,tests/delay_line/check.sh $(CHECKS_DIR)/stale_words_fill_reset tests/cases/stale_words_fill_reset.patch,stale_words:)

check-views-cases:
	$(call expect_failure,views_early_arc_dropped,tests/views/check.sh $(VIEWS_DIR) $(CHECK_ODB) $(CHECKS_DIR)/views_early_arc_dropped tests/cases/views_early_arc_dropped.tcl,early: SS dac_valid)

OWN_CASES = $(addsuffix -cases,$(OWN_CHECKS))
own-checks-cases:
	@failed=""; for cases in $(OWN_CASES); do $(MAKE) --no-print-directory -f $(OWN_CHECKS_MK) -f tests/units.mk $$cases || failed="$$failed $$cases"; done; \
	  if [ -n "$$failed" ]; then echo "bad cases not caught:$$failed"; exit 1; fi
