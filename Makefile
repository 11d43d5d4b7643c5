SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# FLOW
export FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= build/flow
RTL_DIR ?= rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))

# The platform sets DONT_USE_CELLS itself, so only the command line reaches synthesis. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR) \
  RTL_DIR=$(RTL_DIR) NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE_CELLS)"
OPENROAD = QT_QPA_PLATFORM=offscreen /usr/bin/time -f '%e s, %M KB' openroad -no_init -exit
SYNTH_ODB = $(FLOW_DIR)/results/asap7/cdpc/base/1_synth.odb
FLOW_TCL = flow/common.tcl flow/settings.tcl
CONSTRAINTS = constraints/flow.sdc constraints/cdpc.sdc

.PHONY: synth floorplan pdn scan place cts global_route route eco recover resize final gds spare-picture views signoff FORCE
FORCE:

# A stamp holds the hash of a stage's inputs and is rewritten only when that changes, so that stages rerun on content,
# not on dates. It lies in the flow's folder unless a fourth argument names another.
define stamp
$(or $(4),$(FLOW_DIR))/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# An OpenROAD stage reads the database of the stage before it, the first of its inputs.
define stage
$(eval $(call stamp,$(1),$(2) flow/$(1).tcl $(FLOW_TCL)))
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1)
	@mkdir -p $(FLOW_DIR)/logs
	INPUT=$(firstword $(2)) OUTPUT=$$@ $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
$(1): $(FLOW_DIR)/$(1).odb
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/config.mk constraints/flow.sdc,$(FLOW_HOME) $(DONT_USE_CELLS)))
$(SYNTH_ODB): $(FLOW_DIR)/stamps/synth
	$(ORFS) clean_synth
	$(ORFS) synth
synth: $(SYNTH_ODB)

$(eval $(call stage,floorplan,$(SYNTH_ODB) $(CONSTRAINTS)))
$(eval $(call stage,pdn,$(FLOW_DIR)/floorplan.odb))
$(eval $(call stage,scan,$(FLOW_DIR)/pdn.odb))
$(eval $(call stage,place,$(FLOW_DIR)/scan.odb $(CONSTRAINTS)))

# BACK END
BACKEND = $(CONSTRAINTS) flow/backend.tcl
$(eval $(call stage,cts,$(FLOW_DIR)/place.odb $(BACKEND)))
$(eval $(call stage,global_route,$(FLOW_DIR)/cts.odb $(BACKEND)))
$(eval $(call stage,route,$(FLOW_DIR)/global_route.odb $(BACKEND)))
$(eval $(call stage,eco,$(FLOW_DIR)/route.odb $(BACKEND) flow/reroute.tcl))
$(eval $(call stage,recover,$(FLOW_DIR)/eco.odb $(BACKEND) flow/recovery.tcl))
$(eval $(call stage,resize,$(FLOW_DIR)/recover.odb $(BACKEND) flow/recovery.tcl flow/reroute.tcl))
$(eval $(call stage,final,$(FLOW_DIR)/resize.odb $(BACKEND)))

# GDS
# The kit has no layout for the SRAM, which stays an empty cell. The technology file finds its LEFs from the DEF's folder.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_TAGS = R L SL
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(foreach tag,$(CELL_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS = $(foreach tag,$(CELL_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

define gds
$(1)/final.gds: $(1)/final.odb
	@mkdir -p $(1)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) --lef-files $(GDS_LEFS)
	GDS_ALLOW_EMPTY=fakeregfile_128x64 klayout -zz -rd design_name=cdpc -rd in_def=$(1)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(1)/klayout.lyt -rd out_file=$$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/gds.log
endef
$(eval $(call gds,$(FLOW_DIR)))
gds: $(FLOW_DIR)/final.gds

# The routed block with its spare cells boxed in red, for the run record.
$(FLOW_DIR)/spare_cells.png: $(FLOW_DIR)/final.gds flow/spare_picture.py
	klayout -zz -rd gds=$(FLOW_DIR)/final.gds -rd def_path=$(FLOW_DIR)/final.def -rd image=$@ -rd prefix=spare_ \
	  -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -r flow/spare_picture.py
spare-picture: $(FLOW_DIR)/spare_cells.png

# The run records' pictures, reduced to a small palette.
.PHONY: pictures
pictures: $(FLOW_DIR)/final.gds $(FLOW_DIR)/spare_cells.png
	convert $(FLOW_DIR)/place.png -resize 600x -colors 64 PNG8:runs/placement.png
	convert $(FLOW_DIR)/final.png -resize 600x -colors 64 PNG8:runs/layout.png
	convert $(FLOW_DIR)/spare_cells.png -colors 16 PNG8:runs/spare-cells.png

# VIEWS
# Each corner's parasitics and timing model come from a session with that corner alone, and the first corner's session
# also writes the abstract and the netlist. Each mode's constraints come from a session of their own, with every corner's
# parasitics read. A release's views come from its final database: views_of takes the database's folder and the views'.
VIEWS_DIR = build/views
VIEW_CORNERS = SS FF
VIEW_MODES = func shift
VIEW_THREADS = 4
VIEW_TCL = $(FLOW_TCL) flow/backend.tcl flow/port_timing.tcl
VIEW_SDC = constraints/cdpc.sdc /opt/signoff/sdc.tcl
VIEW_FILES = cdpc.gds cdpc.lef cdpc.v $(foreach corner,$(VIEW_CORNERS),cdpc_$(corner).lib cdpc_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),cdpc_$(mode).sdc)

define view_corner
$(eval $(call stamp,views_$(3),$(1)/final.odb flow/views.tcl $(VIEW_TCL) constraints/func.sdc $(VIEW_SDC),$(FLOW_HOME) $(VIEW_CORNERS),$(2)))
$(2)/cdpc_$(3).lib $(2)/cdpc_$(3).spef $(4) &: $(2)/stamps/views_$(3)
	CORNER=$(3) INPUT=$(1)/final.odb VIEWS=$(2) CORNERS="$(VIEW_CORNERS)" THREADS=$(VIEW_THREADS) $(OPENROAD) flow/views.tcl \
	  2>&1 | tee $(2)/$(3).log
endef

define view_mode
$(eval $(call stamp,views_$(3),$(1)/final.odb flow/view_constraints.tcl $(VIEW_TCL) constraints/$(3).sdc $(VIEW_SDC) $(foreach corner,$(VIEW_CORNERS),$(2)/cdpc_$(corner).spef),$(FLOW_HOME),$(2)))
$(2)/cdpc_$(3).sdc: $(2)/stamps/views_$(3)
	MODE=$(3) INPUT=$(1)/final.odb VIEWS=$(2) CORNERS="$(VIEW_CORNERS)" THREADS=$(VIEW_THREADS) $(OPENROAD) \
	  flow/view_constraints.tcl 2>&1 | tee $(2)/$(3).log
endef

# The kit has no layout for the SRAM, which stays an empty cell here too.
define views_of
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(1),$(2),$(corner),$(if $(filter $(corner),$(firstword $(VIEW_CORNERS))),$(2)/cdpc.lef $(2)/cdpc.v))))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(1),$(2),$(mode))))
$(eval $(call stamp,views_gds,$(1)/final.gds,,$(2)))
$(2)/cdpc.gds: $(2)/stamps/views_gds
	cp $(1)/final.gds $$@
endef

$(eval $(call views_of,$(FLOW_DIR),$(VIEWS_DIR)))
views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# SIGN-OFF
# Both the sign-off run and the project's own checks run, and either failing fails the target. SIGNOFF OPEN and an own
# check that its row in the pending list holds open both exit 0. The run target has no prerequisites, so that the
# checks can run again on a built tree.
.PHONY: signoff-cdpc signoff-cdpc-run
signoff signoff-cdpc: $(FLOW_DIR)/final.gds $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@$(MAKE) --no-print-directory signoff-cdpc-run

signoff-cdpc-run:
	@status=0; \
	  signoff run signoff/cdpc.toml -j $(SIGNOFF_JOBS) --out build/signoff/cdpc || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  exit $$status

# FLOORPLAN CHECK
CHECK_FLOORPLAN = SCAN_ODB=$(FLOW_DIR)/scan.odb PLACED_ODB=$(FLOW_DIR)/place.odb openroad -no_init -exit tests/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-cases
check-floorplan: $(FLOW_DIR)/place.odb
	$(CHECK_FLOORPLAN)

# Each bad case edits the settings or the placed block in memory, and must fail for its own reason.
FLOORPLAN_CASES = tests/cases/floorplan_dac_north.tcl:settings tests/cases/floorplan_aspect_ratio.tcl:settings \
  tests/cases/floorplan_flush_swapped.tcl:settings tests/cases/floorplan_spares_unplanned.tcl:spares \
  tests/cases/floorplan_placed_dac_north.tcl:pins tests/cases/floorplan_placed_core.tcl:outline \
  tests/cases/floorplan_placed_sram_turned.tcl:macros
check-floorplan-cases: $(FLOW_DIR)/place.odb
	@mkdir -p $(FLOW_DIR)/logs
	@for entry in $(FLOORPLAN_CASES); do \
	  case=$${entry%%:*}; item=$${entry##*:}; log=$(FLOW_DIR)/logs/$$(basename $$case .tcl).log; \
	  if CASE=$$case $(CHECK_FLOORPLAN) > $$log 2>&1; then echo "$$case: passed, should fail"; exit 1; fi; \
	  if ! grep -q "^FAIL $$item" $$log; then echo "$$case: did not fail on $$item (see $$log)"; exit 1; fi; \
	  echo "$$case: fails on $$item as it should"; \
	done

# SRAM DERATES
# The macros' setup and hold checks and their delay arcs carry the derate of a typical-only view in every mode.
.PHONY: check-sram-derates check-sram-derates-cases
check-sram-derates: $(FLOW_DIR)/place.odb
	@mkdir -p $(FLOW_DIR)/logs
	set -o pipefail; tests/sram_derates/check.sh $(FLOW_DIR)/place.odb | tee $(FLOW_DIR)/logs/sram_derates.log

check-sram-derates-cases: $(FLOW_DIR)/place.odb
	$(call expect_failure,sram_derates_delay_only,tests/sram_derates/check.sh $(FLOW_DIR)/place.odb \
	  $(CHECKS_DIR)/sram_derates_delay_only tests/cases/sram_derates_delay_only.patch,setup:)
	$(call expect_failure,sram_derates_hold_eased,tests/sram_derates/check.sh $(FLOW_DIR)/place.odb \
	  $(CHECKS_DIR)/sram_derates_hold_eased tests/cases/sram_derates_hold_eased.patch,hold:)

# TESTS

include tests/tests.mk

include tests/own_checks.mk

include tests/units.mk

# INTEGRATION NOTES
# The notes' figures are read off a built and signed-off tree (layout, views, sign-off run and own checks) and put
# into the draft. RELEASE_COMMIT names the release that the notes describe, and RUN the run that built the tree.
RELEASE_COMMIT ?= $(shell git rev-parse --short HEAD)
RUN ?= R8
.PHONY: integration-notes
integration-notes:
	flow/integration/measure.sh build build/integration
	$(PYTHON) flow/integration/fill.py flow/integration/draft.rst build/integration/figures.txt build/integration/notes.rst
	sed -e 's/{{release_commit}}/$(RELEASE_COMMIT)/g' -e 's/{{run}}/$(RUN)/g' build/integration/notes.rst > doc/integration.rst

# POWER BREAKDOWN
# Sign-off's power by group, unit, master and instance, from its instance table.
POWER_TABLE ?= build/signoff/cdpc/power/instances.tsv
POWER_MASTERS ?= 40
.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) flow/power_breakdown.py $(POWER_TABLE) --masters $(POWER_MASTERS)
