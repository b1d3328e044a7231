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

# Equivalence of a netlist with the RTL: $(1) real folder, $(2) stage or synth, $(3) RTL files.
# The checker refuses links and inputs in its working folder, so the inputs go one folder below.
# Job: scan_en held at 0, both clocks and resets named, clock gates read as enables as the hints ask, and no
# guard on pulses, which two clocks would trip. Where the reference holds x, golden_x becomes dont_care.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/inputs
	cp -r $(SYNTH_DIR)/hints $(1)/inputs/hints
	$(GATESYN) ref --top dbf $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) --remove-port scan_out --threads $(TOOL_THREADS) \
		--findings $(1)/inputs/findings.txt -o $(1)/inputs/ref.v $(3) > $(1)/reference.log 2>&1
	PROOF_STAGE=$(2) PROOF_NETLIST=$(1)/inputs/net.v $(LAYPNR) -exit -log $(1)/netlist.log tools/eq_netlist.tcl > /dev/null 2>&1
	@printf '%s\n' "$$eqcheck_job" > $(1)/job.yaml
	@if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(1)/inputs/findings.txt; then \
		sed -i 's/^golden_x: free/golden_x: dont_care/' $(1)/job.yaml; fi
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -8 eqcheck.log; exit 1; }
	@tail -3 $(1)/eqcheck.log
endef

comma := ,
define eqcheck_job
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'dbf'
verilog_design2_top: 'dbf'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBERTY),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
control_rule: off
clock_gates: as_enables
hints: ['inputs/hints']
threads: $(TOOL_THREADS)
budget_wall_s: 3600
endef
export eqcheck_job
