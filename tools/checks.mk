# The project's own checks on the layout: gated flip-flops, idle power, clock insertion and skew
# Inputs default to the final layout and can be pointed elsewhere, for example at the placed design:
#   make idle-power CHECK_DEF=build/flow/6_detail_place.def CHECK_SPEF= \
#     CHECK_NETLIST=build/checks/netlist/6_detail_place.v

CHECKS_DIR ?= build/checks
# flow/flow.mk gives CHECK_DEF the placed design for the floorplan check, so these checks take the final layout
# unless CHECK_DEF is set on the command line or in the environment.
CHECK_LAYOUT := $(if $(filter command line environment%,$(origin CHECK_DEF)),$(CHECK_DEF),$(FLOW_DIR)/final/dbf_final.def)
CHECK_NETLIST ?= $(FLOW_DIR)/final/dbf_final.v
CHECK_SPEF ?= $(FLOW_DIR)/final/dbf_final.spef
CHECK_SPEF_SLOW ?= $(FLOW_DIR)/final/dbf_final_slow.spef
CHECK_SPEF_FAST ?= $(FLOW_DIR)/final/dbf_final_fast.spef
CHECK_THREADS ?= 2
CHECK_OPENROAD = openroad -no_splash -threads $(CHECK_THREADS) -exit
VERILATOR ?= verilator
SIMULATION_TIMEOUT ?= 3600

.PHONY: gated-flops gated-flops-fault idle-power idle-power-fault clock-report clock-report-fault

# Netlist of a flow stage, for pointing the checks at a stage before the final one
$(CHECKS_DIR)/netlist/%.v: FORCE
	@mkdir -p $(dir $@)
	NETLIST_DEF=$(FLOW_DIR)/$*.def NETLIST_OUT=$@ $(CHECK_OPENROAD) scripts/def_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# A check's run: $(1) name, $(2) log, then the environment and script
define run_check
	@mkdir -p $(dir $(2))
	@status=0; $(3) > $(2) 2>&1 || status=$$?; \
	grep "^$(1) " $(2) || tail -5 $(2); \
	grep -q "^$(1) PASS" $(2) && test $$status -eq 0
endef

# Stamp that changes only with the content of the files $(2) and the options $(3), kept in $(1)
# Layout files are hashed here but never made prerequisites, so that no check can start the flow's stages.
define checks_stamp
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.files
	@{ cat $$@.files; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Its fault twin passes only on the check's own FAIL line that matches $(4)
define run_fault
	@mkdir -p $(dir $(2))
	@if $(3) > $(2) 2>&1; then echo "$(1) passed a bad input"; exit 1; fi
	@grep "^$(1) FAIL" $(2) | grep -v "cannot run" | grep -q "$(4)" || { echo "$(1) did not fail for the expected reason"; tail -5 $(2); exit 1; }
	@echo "$(1)-fault: the check failed on the bad input, as it must"; grep "^$(1) FAIL" $(2)
endef

# Flip-flops behind clock gates
gated-flops:
	$(call run_check,gated-flops,$(CHECKS_DIR)/gated-flops.log,GATED_INPUT=$(CHECK_NETLIST) $(CHECK_OPENROAD) scripts/gated_flops.tcl)

# Fault inputs follow whichever layout the checks are pointed at.
# The layout with the root gate bypassed serves the gating check and, with its netlist, the power check.
$(eval $(call checks_stamp,$(CHECKS_DIR)/fault/bypass.stamp,$(CHECK_LAYOUT) scripts/bypass_root_gate.tcl))
$(CHECKS_DIR)/fault/bypass.def: $(CHECKS_DIR)/fault/bypass.stamp
	FAULT_IN=$(CHECK_LAYOUT) FAULT_OUT=$@ $(CHECK_OPENROAD) scripts/bypass_root_gate.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(CHECKS_DIR)/fault/bypass.v: $(CHECKS_DIR)/fault/bypass.def scripts/def_netlist.tcl
	NETLIST_DEF=$< NETLIST_OUT=$@ $(CHECK_OPENROAD) scripts/def_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

gated-flops-fault: $(CHECKS_DIR)/fault/bypass.def
	$(call run_fault,gated-flops,$(CHECKS_DIR)/fault/gated-flops.log,GATED_INPUT=$< $(CHECK_OPENROAD) scripts/gated_flops.tcl,limit 90%)

# Clock insertion and skew: $(1) layout, $(2) slow, typical and fast parasitics (empty: estimated), $(3) folder of
# the corners' logs. Each corner is timed in a session of its own.
clock_check = CHECK_DEF=$(1) CHECK_SPEF_SLOW=$(word 1,$(2)) CHECK_SPEF_TYPICAL=$(word 2,$(2)) \
	CHECK_SPEF_FAST=$(word 3,$(2)) CLOCK_LOG_DIR=$(3) CLOCK_THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) scripts/clock_report.tcl

clock-report:
	$(call run_check,clock-report,$(CHECKS_DIR)/clock-report.log,$(call clock_check,$(CHECK_LAYOUT),$(CHECK_SPEF_SLOW) \
		$(CHECK_SPEF) $(CHECK_SPEF_FAST),$(CHECKS_DIR)/clock-report))

$(eval $(call checks_stamp,$(CHECKS_DIR)/fault/no_tree.stamp,$(CHECK_LAYOUT) scripts/bypass_clock_tree.tcl))
$(CHECKS_DIR)/fault/no_tree.def: $(CHECKS_DIR)/fault/no_tree.stamp
	FAULT_IN=$(CHECK_LAYOUT) FAULT_OUT=$@ $(CHECK_OPENROAD) scripts/bypass_clock_tree.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# The extraction no longer matches the layout without its tree, so its wires are estimated at every corner.
clock-report-fault: $(CHECKS_DIR)/fault/no_tree.def
	$(call run_fault,clock-report,$(CHECKS_DIR)/fault/clock-report.log,$(call clock_check,$<,,$(CHECKS_DIR)/fault/clock-report),no clock tree on clk.*clk insertion)

# Gate-level activity: cell models from the typical Liberty, one build for the bench's workload and one for
# the idle harness. A build is redone only when its netlist, models, benches or options change.
POWER_DIR = $(CHECKS_DIR)/power
POWER_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
# The model is large and runs for seconds, so its C++ is optimized little, which more than halves the build.
# Power is read from the pins of every cell, and most cells have names that begin with an underscore, which
# are traced only with --trace-underscore. The power reader stops at a vector of 64 bits or more whose top bit
# is set, so such vectors (SRAM data, wide ports) stay out of the trace; every cell pin is a single bit.
VERILATOR_OPTIONS = --binary --timing --x-initial unique --x-assign unique --trace --trace-underscore \
	--trace-max-width 63 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"
SIMULATION_OPTIONS = +verilator+rand+reset+2

$(POWER_DIR)/cells.v: $(POWER_LIBERTY) scripts/statetable_cells.py
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.functions" > $@.log 2>&1
	python3 scripts/statetable_cells.py $< $@.statetables >> $@.log
	{ echo "// Generated by yosys read_liberty and scripts/statetable_cells.py from $(notdir $<)"; \
		cat $@.functions $@.statetables; } > $@

# Simulation build: $(1) name, $(2) top module, $(3) bench files, $(4) netlist
define simulation_build
$(call checks_stamp,$(POWER_DIR)/$(1).stamp,$(4) $(3) $(POWER_DIR)/cells.v,$(VERILATOR_OPTIONS))
$(POWER_DIR)/$(1).stamp: $(POWER_DIR)/cells.v

$(POWER_DIR)/$(1)/sim: $(POWER_DIR)/$(1).stamp
	rm -rf $(POWER_DIR)/$(1)
	$(VERILATOR) $(VERILATOR_OPTIONS) -j $(CHECK_THREADS) --top-module $(2) --Mdir $(POWER_DIR)/$(1) -o sim \
		$(3) $(4) $(POWER_DIR)/cells.v $(SRAM_MODELS) > $(POWER_DIR)/$(1).log 2>&1 || { tail -20 $(POWER_DIR)/$(1).log; exit 1; }
endef

FORCE:

$(eval $(call simulation_build,full,dbf_power_window,tb/dbf_tb.sv tb/dbf_power_window.sv,$(CHECK_NETLIST)))
$(eval $(call simulation_build,idle,dbf_power_tb,tb/dbf_power_tb.sv,$(CHECK_NETLIST)))
$(eval $(call simulation_build,fault_idle,dbf_power_tb,tb/dbf_power_tb.sv,$(CHECKS_DIR)/fault/bypass.v))
$(POWER_DIR)/fault_idle.stamp: $(CHECKS_DIR)/fault/bypass.v

# Full load: the bench's workload run must pass on the netlist; the window opens 2,000 cycles after its first
# beat, with all four cores sending, and lasts 2,000 cycles (about 26 pairs).
$(POWER_DIR)/full.vcd: $(POWER_DIR)/full/sim
	timeout $(SIMULATION_TIMEOUT) $< +test=workload $(SIMULATION_OPTIONS) > $(POWER_DIR)/full_bench.log 2>&1 || true
	@grep -q "^BENCH PASS" $(POWER_DIR)/full_bench.log || { tail -5 $(POWER_DIR)/full_bench.log; exit 1; }
	timeout $(SIMULATION_TIMEOUT) $< +test=workload +vcd=$@.new +delay_cycles=2000 +window_cycles=2000 \
		$(SIMULATION_OPTIONS) > $(POWER_DIR)/full_window.log 2>&1 || true
	@grep -q "^POWER HARNESS PASS" $(POWER_DIR)/full_window.log || { tail -5 $(POWER_DIR)/full_window.log; exit 1; }
	mv $@.new $@

# Idle: 1,000 cycles after the enable with no pair offered, then a window of 2,000 cycles
$(POWER_DIR)/%.vcd: $(POWER_DIR)/%/sim
	timeout $(SIMULATION_TIMEOUT) $< +vcd=$@.new +settle_cycles=1000 +window_cycles=2000 $(SIMULATION_OPTIONS) \
		> $(POWER_DIR)/$*_window.log 2>&1 || true
	@grep -q "^POWER HARNESS PASS" $(POWER_DIR)/$*_window.log || { tail -5 $(POWER_DIR)/$*_window.log; exit 1; }
	mv $@.new $@

# Power check: $(1) layout, $(2) parasitics, $(3) idle activity
power_check = CHECK_DEF=$(1) CHECK_SPEF=$(2) POWER_FULL_VCD=$(POWER_DIR)/full.vcd POWER_FULL_SCOPE=dbf_power_window/bench/dut \
	POWER_IDLE_VCD=$(3) POWER_IDLE_SCOPE=dbf_power_tb/dut $(CHECK_OPENROAD) scripts/power.tcl

idle-power: $(POWER_DIR)/full.vcd $(POWER_DIR)/idle.vcd
	$(call run_check,idle-power,$(CHECKS_DIR)/idle-power.log,$(call power_check,$(CHECK_LAYOUT),$(CHECK_SPEF),$(POWER_DIR)/idle.vcd))

# The fault is the layout with the root gate bypassed and its netlist's idle activity from the same harness.
# Its wires no longer match the extraction, so its parasitics are estimated from placement.
idle-power-fault: $(POWER_DIR)/full.vcd $(POWER_DIR)/fault_idle.vcd $(CHECKS_DIR)/fault/bypass.def
	$(call run_fault,idle-power,$(CHECKS_DIR)/fault/idle-power.log,$(call power_check,$(CHECKS_DIR)/fault/bypass.def,,$(POWER_DIR)/fault_idle.vcd),of full load)

# Idle state on the RTL: bench runs with tb/dbf_idle_check.sv bound into the design. IDLE_DESIGN names the
# revision's design.json, whose RTL, bench and cases are simulated; the checker is always this one.
IDLE_DESIGN ?= design.json
IDLE_RUNS ?= small regs core_reset core_change
IDLE_DIR = $(CHECKS_DIR)/idle-state

.PHONY: idle-state idle-state-fault

# Bench runs: $(1) folder, $(2) more files and plusargs. Each run goes in the folder, where the bench finds
# its cases under tests/cases.
define idle_state
rm -rf $(1) && mkdir -p $(1); \
	top=$$($(PYTHON) scripts/design_sources.py $(IDLE_DESIGN) $(1) 2> $(1)/sources.log) \
	  || { cat $(1)/sources.log; echo "idle-state FAIL: cannot run: no sources from $(IDLE_DESIGN)"; exit 1; }; \
	start=$$(date +%s); \
	for run in $(IDLE_RUNS); do \
	  ( cd $(1) && timeout $(NETSIM_TIMEOUT) $(POPPY) sim $(NETSIM_MODELS) -f sources.f $(CURDIR)/tb/dbf_idle_check.sv \
	    $(2) -nospecify --top $$top --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) +test=$$run \
	    > $$run.log 2>&1; echo $$? > $$run.status ); \
	done; \
	$(PYTHON) scripts/idle_state_summary.py $(1) $$(( $$(date +%s) - start )) $(IDLE_RUNS)
endef

idle-state:
	$(call run_check,idle-state,$(IDLE_DIR)/idle-state.log,( $(call idle_state,$(IDLE_DIR)/runs) ))

# The check must fail with line-buffer macro 11's A_MEN held high and with the root gate's enable held high
IDLE_FAULT_FILE = $(CURDIR)/tb/dbf_idle_fault.sv

idle-state-fault:
	$(call run_fault,idle-state,$(IDLE_DIR)/fault/line_enable.log,( $(call idle_state,$(IDLE_DIR)/fault/line_enable, \
		$(IDLE_FAULT_FILE) +idle_fault=line_enable) ),first u_lb_ram.g_row\[11\].u_sram.A_MEN high)
	$(call run_fault,idle-state,$(IDLE_DIR)/fault/root_enable.log,( $(call idle_state,$(IDLE_DIR)/fault/root_enable, \
		$(IDLE_FAULT_FILE) +idle_fault=root_enable) ),first u_datapath_gate.u_cell.GATE high)

# Reset crossing on the RTL: the bench's reg_reset, reset_crossing and reset_release run with the next-state
# checkers that tb/dbf_tb.sv binds into the register block and port when NEXT_STATE_CHECK is defined.
# IDLE_DESIGN names the revision, as for the idle state. The check passes only on the bench's pass, with writes cut, the checkers
# present and no next state changed between edges.
RESET_CROSSING_DIR = $(CHECKS_DIR)/reset-crossing

.PHONY: reset-crossing reset-crossing-fault

# Bench run: $(1) folder, $(2) more files and plusargs
define reset_crossing
rm -rf $(1) && mkdir -p $(1); \
	top=$$($(PYTHON) scripts/design_sources.py $(IDLE_DESIGN) $(1) 2> $(1)/sources.log) \
	  || { cat $(1)/sources.log; echo "reset-crossing FAIL: cannot run: no sources from $(IDLE_DESIGN)"; exit 1; }; \
	start=$$(date +%s); \
	( cd $(1) && timeout $(NETSIM_TIMEOUT) $(POPPY) sim $(NETSIM_MODELS) -f sources.f $(2) +define+NEXT_STATE_CHECK \
	  -nospecify --top $$top \
	  --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) +test=reg_reset,reset_crossing,reset_release > run.log 2>&1; \
	  echo $$? > run.status ); \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(sed -n 's/^reset crossing: \([0-9]* writes cut, [0-9]* accesses taken, .*\)$$/\1/p' $(1)/run.log | tail -1); \
	first=$$(grep -m1 "^ERROR" $(1)/run.log); \
	if grep -q "no next-state checker" $(1)/run.log; then \
	  echo "reset-crossing FAIL: cannot run: the checkers are not in the design ($(1)/run.log)"; exit 1; \
	elif [ -n "$$first" ]; then \
	  echo "reset-crossing FAIL: $${summary:-no summary}, first $$first ($$seconds s)"; exit 1; \
	elif [ "$$(cat $(1)/run.status)" != 0 ] || ! grep -q "^BENCH PASS" $(1)/run.log || [ -z "$$summary" ]; then \
	  echo "reset-crossing FAIL: cannot run: no result from the bench, see $(1)/run.log"; exit 1; \
	elif echo "$$summary" | grep -q "^0 writes cut\|, 0 accesses taken\|[1-9][0-9]* next-state changes"; then \
	  echo "reset-crossing FAIL: $$summary ($$seconds s)"; exit 1; \
	else \
	  echo "reset-crossing PASS: $$summary ($$seconds s)"; \
	fi
endef

reset-crossing:
	$(call run_check,reset-crossing,$(RESET_CROSSING_DIR)/reset-crossing.log,( $(call reset_crossing,$(RESET_CROSSING_DIR)/run) ))

# The check must fail when reg_rst_n clears the clk side's synchronized request at once
RESET_CROSSING_FAULT_FILE = $(CURDIR)/tb/dbf_reset_crossing_fault.sv

reset-crossing-fault:
	$(call run_fault,reset-crossing,$(RESET_CROSSING_DIR)/fault/request.log,( $(call reset_crossing, \
		$(RESET_CROSSING_DIR)/fault/run,$(RESET_CROSSING_FAULT_FILE)) ),changed with no rising edge of its clock)
