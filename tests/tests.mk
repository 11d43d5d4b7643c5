# TESTS
PYTHON ?= python3
SIGNOFF_JOBS ?= 8
CI_STEPS = model vectors function gating eco1-model eco1-vectors eco1-function flow early floorplan

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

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

# RELEASE 1.1
# The patched copy's model, vectors and bench, as for release 1.0.
ci-eco1-model: eco1-source
	cd $(ECO1_SRC) && $(PYTHON) model/test_model.py

ci-eco1-vectors: eco1-source
	@rm -rf build/vectors-eco1 && mkdir -p build/vectors-eco1
	cd $(ECO1_SRC) && $(PYTHON) model/make_vectors.py --directory $(abspath build/vectors-eco1)
	@for file in build/vectors-eco1/*.hex; do cmp $$file $(ECO1_SRC)/tests/cases/$$(basename $$file); done
	@echo "vector files of the patched copy match its model"

ci-eco1-function: eco1-source
	signoff run signoff/cdpc_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/function-eco1

# OWN TESTS OF THE RTL
ci-gating: check-clock-gating check-clock-gating-cases check-stale-words check-stale-words-cases

# FLOW THROUGH PLACEMENT
ci-flow: place

ci-early: $(FLOW_DIR)/place.odb
	signoff run signoff/cdpc.toml --early $(FLOW_DIR)/place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

ci-floorplan: check-floorplan check-floorplan-cases
