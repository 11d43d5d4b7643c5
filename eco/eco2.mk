# RELEASE 2.1: CLAMP STATUS REGISTER
# The patch applies to a copy of the release 2.0.1 sources. The copy's synthesis gives sign-off its reference netlist,
# and the ECO stage wires spare cells into the routed release 2.0.1 database in metal only.
# eco/eco2.patch is generated, by 'git diff main -- rtl model tb design.json tests/cases/cdpc_eco2_*.patch
# tests/register_port' in a checkout of the release 2.1 source branch. The copy's vector files are written by the copy's model when the copy is made.
ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCH = eco/eco2.patch
# The own checks run inside the copy, so it also holds the constraints and flow scripts that they read.
ECO2_SOURCES = design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.v model/*.py) doc/plan.rst \
  $(shell find tests -type f -not -path '*/__pycache__/*' | sort) $(wildcard constraints/*.sdc flow/*.tcl)
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-source eco2-synth eco2 eco2-views eco2-signoff eco2-signoff-run eco2-own-checks eco2-picture

# PATCHED COPY
# Sign-off reads design.json's paths from the project's root and runs the bench there, so the copy's design.json and
# the bench's vector files are named under the build folder. The bench's planted faults are written against the copy's
# root, and are written again with their paths moved there too.
ECO2_FAULTS = $(ECO2_DIR)/faults

$(eval $(call stamp,source,$(ECO2_SOURCES) $(ECO2_PATCH) eco/eco2.mk eco/rebase_design.py,,$(ECO2_DIR)))
$(ECO2_SRC)/design.json: $(ECO2_DIR)/stamps/source
	rm -rf $(ECO2_SRC) $(ECO2_FAULTS)
	mkdir -p $(ECO2_SRC) $(ECO2_FAULTS)
	cp --parents $(ECO2_SOURCES) $(ECO2_SRC)/
	patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO2_SRC) < $(ECO2_PATCH)
	cd $(ECO2_SRC) && $(PYTHON) model/make_vectors.py --directory tests/cases
	$(PYTHON) eco/rebase_design.py $@ $(ECO2_SRC)
	grep -q '"tests/cases/' $(ECO2_SRC)/tb/cdpc_tb.sv
	sed -i 's#"tests/cases/#"$(ECO2_SRC)/tests/cases/#g' $(ECO2_SRC)/tb/cdpc_tb.sv
	@for fault in $(ECO2_SRC)/tests/cases/cdpc_eco2_*.patch; do \
	  [ -e $$fault ] || continue; \
	  sed -E 's#^(--- a/|\+\+\+ b/)#\1$(ECO2_SRC)/#; s#^diff --git a/(.*) b/(.*)#diff --git a/$(ECO2_SRC)/\1 b/$(ECO2_SRC)/\2#' \
	    $$fault > $(ECO2_FAULTS)/$$(basename $$fault); \
	done
$(ECO2_RTL): $(ECO2_SRC)/design.json ;
eco2-source: $(ECO2_SRC)/design.json

# SYNTHESIS OF THE PATCHED COPY
ECO2_FLOW = $(ECO2_DIR)/flow
ECO2_SYNTH = $(ECO2_FLOW)/results/asap7/cdpc/base/1_2_yosys.v
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO2_FLOW) \
  RTL_DIR=$(ECO2_SRC)/rtl NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE_CELLS)"

$(eval $(call stamp,synth,$(ECO2_RTL) flow/config.mk constraints/flow.sdc,$(FLOW_HOME) $(DONT_USE_CELLS),$(ECO2_DIR)))
$(ECO2_SYNTH): $(ECO2_DIR)/stamps/synth
	$(ECO2_ORFS) clean_synth
	$(ECO2_ORFS) synth
eco2-synth: $(ECO2_SYNTH)

# ECO STAGE
# The plan reads the routed release 2.0.1 netlist and DEF, and the stage applies it to the routed database.
ECO2_INPUT = $(FLOW_DIR)/final.odb
ECO2_PLAN = $(ECO2_DIR)/plan.tcl
$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb ;
$(eval $(call stamp,plan,$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def eco/eco2_plan.py,$(FLOW_HOME),$(ECO2_DIR)))
$(ECO2_PLAN): $(ECO2_DIR)/stamps/plan
	$(PYTHON) eco/eco2_plan.py --netlist $(FLOW_DIR)/final.v --def $(FLOW_DIR)/final.def \
	  --liberty $(PLATFORM_DIR)/lib/NLDM --output $@

$(eval $(call stamp,final,$(ECO2_INPUT) $(ECO2_PLAN) eco/eco2.tcl $(FLOW_TCL) $(BACKEND),,$(ECO2_DIR)))
$(ECO2_DIR)/final.odb: $(ECO2_DIR)/stamps/final
	@mkdir -p $(ECO2_DIR)/logs
	INPUT=$(ECO2_INPUT) OUTPUT=$@ PLAN=$(ECO2_PLAN) $(OPENROAD) eco/eco2.tcl 2>&1 | tee $(ECO2_DIR)/logs/final.log
$(ECO2_DIR)/final_spares.txt: $(ECO2_DIR)/final.odb ;
$(eval $(call gds,$(ECO2_DIR)))
eco2: $(ECO2_DIR)/final.gds

# The routed block with the spare cells that the ECO wired boxed in red, for the run record.
$(ECO2_DIR)/eco2_spares.png: $(ECO2_DIR)/final.gds $(ECO2_DIR)/final_spares.txt flow/spare_picture.py
	klayout -zz -rd gds=$(ECO2_DIR)/final.gds -rd def_path=$(ECO2_DIR)/final.def -rd image=$@ -rd prefix=spare_ \
	  -rd used=$(ECO2_DIR)/final_spares.txt -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -r flow/spare_picture.py
eco2-picture: $(ECO2_DIR)/eco2_spares.png
	convert $< -colors 16 PNG8:runs/eco2-spares.png

# VIEWS OF RELEASE 2.1
ECO2_VIEWS = build/views-eco2
$(eval $(call views_of,$(ECO2_DIR),$(ECO2_VIEWS)))
eco2-views: $(addprefix $(ECO2_VIEWS)/,$(VIEW_FILES))
views: eco2-views

# SIGN-OFF OF RELEASE 2.1
# The own checks run in the patched copy, on its RTL and bench, against the ECO database, sign-off's parasitics of it
# and its views. The spare-cell and scan checks take the ECO's list of the spares that it wired, and the ID register
# reads version 0x02.
ECO2_SIGNOFF = build/signoff/cdpc_eco2
ECO2_CHECKS = CHECK_ODB=$(abspath $(ECO2_DIR)/final.odb) CHECKS_DIR=$(abspath build/checks-eco2) \
  CHECK_PARASITICS=$(abspath $(ECO2_SIGNOFF)/parasitics) VIEWS_DIR=$(abspath $(ECO2_VIEWS)) \
  SPARES_USED=$(abspath $(ECO2_DIR)/final_spares.txt) ID_VERSION=02

ECO2_INPUTS = $(ECO2_DIR)/final.gds $(ECO2_SYNTH) $(ECO2_SRC)/design.json $(addprefix $(ECO2_VIEWS)/,$(VIEW_FILES))
eco2-signoff: $(ECO2_INPUTS)
	@$(MAKE) --no-print-directory eco2-signoff-run

eco2-signoff-run:
	@status=0; \
	  signoff run signoff/cdpc_eco2.toml -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF) || status=1; \
	  $(MAKE) --no-print-directory -C $(ECO2_SRC) -f tests/own_checks.mk own-checks $(ECO2_CHECKS) || status=1; \
	  exit $$status

eco2-own-checks: eco2-source $(ECO2_DIR)/final_spares.txt
	$(MAKE) --no-print-directory -C $(ECO2_SRC) -f tests/own_checks.mk own-checks $(ECO2_CHECKS)
