# RELEASE 1.1: SYMMETRIC DAC CODES
# The patch applies to a copy of the release 1.0 sources. The copy's synthesis gives sign-off its reference netlist,
# and the ECO stage changes the routed release 1.0 database.
ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCH = eco/eco1.patch
# The own checks run inside the copy, so it also holds the constraints and flow settings that they read.
ECO1_SOURCES = design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.v model/*.py) doc/plan.rst \
  $(shell find tests -type f -not -path '*/__pycache__/*' | sort) $(wildcard constraints/*.sdc) $(FLOW_TCL)
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-source eco1-synth eco1 eco1-views eco1-signoff eco1-own-checks eco1-picture

$(eval $(call stamp,source,$(ECO1_SOURCES) $(ECO1_PATCH),,$(ECO1_DIR)))
$(ECO1_SRC)/design.json: $(ECO1_DIR)/stamps/source
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)/
	patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO1_SRC) < $(ECO1_PATCH)
$(ECO1_RTL): $(ECO1_SRC)/design.json ;
eco1-source: $(ECO1_SRC)/design.json

# SYNTHESIS OF THE PATCHED COPY
ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_SYNTH = $(ECO1_FLOW)/results/asap7/cdpc/base/1_2_yosys.v
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO1_FLOW) \
  RTL_DIR=$(ECO1_SRC)/rtl NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE_CELLS)"

$(eval $(call stamp,synth,$(ECO1_RTL) flow/config.mk constraints/flow.sdc,$(FLOW_HOME) $(DONT_USE_CELLS),$(ECO1_DIR)))
$(ECO1_SYNTH): $(ECO1_DIR)/stamps/synth
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) synth
eco1-synth: $(ECO1_SYNTH)

# ECO STAGE
ECO1_INPUT = $(FLOW_DIR)/final.odb
$(eval $(call stamp,final,$(ECO1_INPUT) eco/eco1.tcl $(FLOW_TCL) $(BACKEND),,$(ECO1_DIR)))
$(ECO1_DIR)/final.odb: $(ECO1_DIR)/stamps/final
	@mkdir -p $(ECO1_DIR)/logs
	INPUT=$(ECO1_INPUT) OUTPUT=$@ $(OPENROAD) eco/eco1.tcl 2>&1 | tee $(ECO1_DIR)/logs/final.log
$(eval $(call gds,$(ECO1_DIR)))
eco1: $(ECO1_DIR)/final.gds

# VIEWS OF RELEASE 1.1
ECO1_VIEWS = build/views-eco1
$(eval $(call views_of,$(ECO1_DIR),$(ECO1_VIEWS)))
eco1-views: $(addprefix $(ECO1_VIEWS)/,$(VIEW_FILES))
views: eco1-views

# SIGN-OFF OF RELEASE 1.1
# The own checks run in the patched copy, on its RTL and bench, against the ECO database and sign-off's parasitics of it.
ECO1_SIGNOFF = build/signoff/cdpc_eco1
ECO1_CHECKS = CHECK_ODB=$(abspath $(ECO1_DIR)/final.odb) CHECKS_DIR=$(abspath build/checks-eco1) \
  CHECK_PARASITICS=$(abspath $(ECO1_SIGNOFF)/parasitics)

eco1-signoff: $(ECO1_DIR)/final.gds $(ECO1_SYNTH) eco1-source eco1-views
	@status=0; \
	  signoff run signoff/cdpc_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF) || status=1; \
	  $(MAKE) --no-print-directory eco1-own-checks || status=1; \
	  exit $$status

eco1-own-checks: eco1-source
	$(MAKE) --no-print-directory -C $(ECO1_SRC) -f tests/own_checks.mk own-checks $(ECO1_CHECKS)

# The routed block with the ECO's cells boxed in red, for the run record.
$(ECO1_DIR)/eco1_cells.png: $(ECO1_DIR)/final.gds eco/eco1_picture.py
	klayout -zz -rd gds=$(ECO1_DIR)/final.gds -rd def_path=$(ECO1_DIR)/final.def -rd image=$@ \
	  -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -r eco/eco1_picture.py
eco1-picture: $(ECO1_DIR)/eco1_cells.png
