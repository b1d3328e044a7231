# Arcachon-DBF build: models, bench, flow and checks

SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8
PYTHON ?= python3

.PHONY: all model cases model-test lint bench early ci clean

all: place

include flow/flow.mk

# Protocol models (outside CI)
model:
	$(MAKE) -C model

# Bench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_dbf_model.py

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module dbf \
		-y $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog -y $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog \
		$(RTL_FILES)

# Function checks of the sign-off on the sources
bench:
	$(SIGNOFF) run signoff/dbf.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out build/signoff/function

# Constraints and placement checks of the sign-off on the placed design
early: $(FLOW_DIR)/6_detail_place.def
	$(SIGNOFF) run signoff/dbf.toml -j $(SIGNOFF_THREADS) --early $< --out build/signoff/early

# Everything CI runs; each step is tried, and the summary line counts them
CI_STEPS := model-test bench ci-flow equivalence early check-floorplan check-floorplan-fault

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "ci: make $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/*
