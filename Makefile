# Arcachon-DBF build: models, bench, flow and checks

SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8
PYTHON ?= python3

.PHONY: all model cases model-test lint bench early ci clean own-checks

all: place

include flow/flow.mk
include tools/netsim.mk
include tools/checks.mk
-include eco/eco.mk
include tools/route_check.mk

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

# Sign-off: the whole command on each revision, then the project's own checks on it. The base revision is built
# from the sources; the revision with both late changes is the ECO stages on the base's final database (change A's
# layout is built on the way, and make signoff-eco_a signs it off alone).
# Each command and check is tried, and the summary line counts them; make fails if any fails.
OWN_CHECKS := check-floorplan scan-shift scan-shift-fault reset-x reset-x-fault gated-flops gated-flops-fault \
	idle-power idle-power-fault clock-report clock-report-fault route-check route-check-fault idle-state idle-state-fault \
	reset-crossing reset-crossing-fault
ECO_FINAL := build/eco/eco/flow/final

# Own checks of one revision: $(1) label, $(2) final folder
own_checks_of = CHECK_DEF=$(2)/dbf_final.def CHECK_NETLIST=$(2)/dbf_final.v NETLIST=$(2)/dbf_final.v \
	CHECK_SPEF=$(2)/dbf_final.spef CHECK_SPEF_SLOW=$(2)/dbf_final_slow.spef CHECK_SPEF_FAST=$(2)/dbf_final_fast.spef \
	CHECKS_DIR=build/checks/$(1) NETSIM_DIR=build/netsim/$(1) ROUTE_CHECK_DB=$(2)/dbf_final.odb \
	ROUTE_CHECK_DIR=build/checks/$(1)/route IDLE_DESIGN=$(if $(filter base,$(1)),design.json,build/eco/$(1)/design.json)

.PHONY: signoff signoff-base signoff-eco_a signoff-eco own-checks-base own-checks-eco

signoff:
	@passed=0; failed=0; \
	for step in signoff-base own-checks-base signoff-eco own-checks-eco; do \
	  echo "signoff: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "signoff: make $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-base: $(FLOW_DIR)/final/dbf_final.gds $(FLOW_DIR)/final/dbf_final.spef
	$(SIGNOFF) run signoff/dbf.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-eco_a signoff-eco: signoff-%: eco-source-eco_a eco-source-%
	$(MAKE) --no-print-directory eco VARIANT=$*
	$(SIGNOFF) run signoff/dbf-$*.toml -j $(SIGNOFF_THREADS) --out build/signoff/dbf-$* $(SIGNOFF_ARGS)

eco-source-%:
	$(MAKE) --no-print-directory eco-source VARIANT=$*

own-checks-base: $(FLOW_DIR)/final/dbf_final.gds $(FLOW_DIR)/final/dbf_final.spef
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS_OF="$(call own_checks_of,base,$(FLOW_DIR)/final)"

# After the late changes a spare clock leaf may carry eight sinks instead of six.
own-checks-eco:
	@$(MAKE) --no-print-directory own-checks OWN_CHECKS_OF="$(call own_checks_of,eco,$(ECO_FINAL)) CHECK_LEAF_LIMIT=8"

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own checks: make $$check"; \
	  if $(MAKE) --no-print-directory $$check $(OWN_CHECKS_OF); then passed=$$((passed + 1)); \
	  else echo "own checks: make $$check failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Everything CI runs; each step is tried, and the summary line counts them
CI_STEPS := model-test bench reset-crossing reset-crossing-fault ci-flow equivalence early check-floorplan check-floorplan-fault \
	eco-source-fault eco-bench

# Bench of each late change on its patched sources; a copy that lacks its change fails its own bench
.PHONY: eco-bench

eco-bench:
	@failed=0; \
	for variant in eco_a eco; do \
	  if $(MAKE) --no-print-directory eco-source VARIANT=$$variant; then \
	    $(SIGNOFF) run signoff/dbf-$$variant.toml -j $(SIGNOFF_THREADS) --only lock,design,bench \
	      --out build/signoff/$$variant-function || failed=1; \
	  else \
	    echo "eco-bench: the sources of $$variant were not built"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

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
