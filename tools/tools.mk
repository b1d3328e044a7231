# Command lines of the synthesis, layout and equivalence tools, for flow/flow.mk

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
# Layout runs repeat exactly only at one thread count: six, so that other runs keep the rest of the machine.
TOOL_THREADS := 6

# The same views as flow/settings.tcl
SLOW_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis: $(1) output folder, $(2) file list, $(3) constraints
define run_synthesis
	rm -rf $(1)/stages $(1)/hints
	$(GATESYN) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|slack" $(1)/results.rpt
endef

# A layout stage: $(1) stage name, $(2) script
run_stage = $(LAYPNR) -threads $(TOOL_THREADS) -exit -log $(FLOW_DIR)/logs/$(1).log $(2) > $(FLOW_DIR)/logs/$(1).out 2>&1 \
	|| { tail -20 $(FLOW_DIR)/logs/$(1).out; exit 1; }

# Overflow of the placed design's global route
show_overflow = grep -h "GRT-9010\|GRT-9011" $(FLOW_DIR)/logs/6_place_report.out | tail -2

# Overflow of a stage's last global route, from the router's congestion table: its Total line must count no track
check_overflow = @overflow=$$(grep "^Total " $(FLOW_DIR)/logs/$(1).out | tail -1 | awk '{print $$NF}'); \
	echo "global route of $(1): overflow $${overflow:-unknown}"; \
	test "$$overflow" = 0 || { echo "detailed routing not started"; exit 1; }

# Checks on a stage: a name in the constraints that matches nothing ends the run with an error
run_stage_checks = FLOW_STAGE=$(1) $(LAYPNR) -threads $(TOOL_THREADS) --no-guess -exit -log $(FLOW_DIR)/logs/$(1)_checks.log \
	tools/stage_checks.tcl > $(FLOW_DIR)/logs/$(1)_checks.out 2>&1 || { grep "FAIL\|ERROR\|Error" $(FLOW_DIR)/logs/$(1)_checks.out; exit 1; }

include tools/equivalence.mk
