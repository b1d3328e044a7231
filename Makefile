# Arcachon-DBF build: models, bench, flow and checks

SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8
PYTHON ?= python3

.PHONY: all model cases model-test lint bench early signoff ci clean

all: place

include flow/flow.mk
include tools/netsim.mk
include tools/checks.mk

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

# Function checks of the sign-off on the sources, coverage included from RTL freeze on
bench:
	$(SIGNOFF) run signoff/dbf.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Constraints and placement checks of the sign-off on the placed design
early: $(FLOW_DIR)/6_detail_place.def
	$(SIGNOFF) run signoff/dbf.toml -j $(SIGNOFF_THREADS) --early $< --out build/signoff/early

# Sign-off: the whole command on the routed design, then the project's own checks on it.
# Each own check is tried, and the summary line counts them; make fails if the command or a check fails.
OWN_CHECKS := check-floorplan scan-shift scan-shift-fault reset-x reset-x-fault gated-flops gated-flops-fault \
	idle-power idle-power-fault clock-report clock-report-fault

signoff: $(FLOW_DIR)/final/dbf_final.gds
	@status=0; \
	$(SIGNOFF) run signoff/dbf.toml -j $(SIGNOFF_THREADS) || status=1; \
	passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: make $$check"; \
	  if $(MAKE) --no-print-directory $$check CHECK_DEF=$(FLOW_DIR)/final/dbf_final.def; then passed=$$((passed + 1)); \
	  else echo "signoff: make $$check failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$status -eq 0 -a $$failed -eq 0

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
