# Simulations of the layout netlist in poppy: scan shift through every chain, and control outputs after reset

NETLIST ?= build/flow/final/dbf_final.v
NETSIM_DIR ?= build/netsim
POPPY ?= poppy
OPENROAD ?= openroad
NETSIM_THREADS := 3
# Either simulation takes well under a minute on the placed netlist
NETSIM_TIMEOUT := 1800
TRACE_TIMEOUT := 600

# The kit's cell and SRAM models, read where they lie
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

.PHONY: scan-shift scan-shift-fault reset-x reset-x-fault

# Four-state simulation of a netlist: $(1) netlist, $(2) testbench, $(3) top, $(4) more arguments, $(5) log.
# With -nospecify the models' paths and timing checks are off, so the netlist runs in zero delay from X.
netsim = timeout $(NETSIM_TIMEOUT) $(POPPY) sim $(NETSIM_MODELS) $(1) $(2) -nospecify --top $(3) \
	--threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) $(4) > $(5) 2>&1

# Inputs present: $(1) check name, $(2) netlist
netsim_inputs = for file in $(2) $(NETSIM_MODELS); do \
	  test -f $$file || { echo "$(1) FAIL: cannot read $$file"; exit 1; }; \
	done

# Outcome of a simulation run: $(1) check name, $(2) log, $(3) run time. The testbench's own result line
# decides; an exit without one, or a time-out, fails.
define netsim_result
case $$status in \
	  0) ;; \
	  124) echo "$(1) FAIL: the simulation ran past $(NETSIM_TIMEOUT) s"; exit 1 ;; \
	esac; \
	result=$$(sed -n 's/^.*\($(1) \(PASS\|FAIL\):\)/\1/p' $(2) | tail -1); \
	if [ -z "$$result" ]; then tail -20 $(2); echo "$(1) FAIL: no result from the simulation (exit $$status)"; exit 1; fi; \
	echo "$$result ($(3) s)"; \
	case "$$result" in "$(1) PASS"*) test $$status -eq 0 ;; *) exit 1 ;; esac
endef

# Scan shift: $(1) netlist, $(2) folder. The chains are traced in the netlist first, and their lengths
# go to the testbench as plusargs.
define scan_shift
$(call netsim_inputs,scan-shift,$(1)); \
	rm -rf $(2) && mkdir -p $(2); \
	SCAN_NETLIST=$(1) SCAN_ARGS=$(2)/chains.args SCAN_LIST=$(2)/chains.txt timeout $(TRACE_TIMEOUT) \
	  $(OPENROAD) -no_splash -exit scripts/scan_chains.tcl > $(2)/chains.log 2>&1; status=$$?; \
	grep -h "^scan-chains" $(2)/chains.log; \
	if [ $$status -ne 0 ] || ! grep -q "^scan-chains PASS" $(2)/chains.log; then \
	  tail -3 $(2)/chains.log; echo "scan-shift FAIL: the chains of $(1) do not trace"; exit 1; fi; \
	start=$$(date +%s); \
	$(call netsim,$(1),tb/dbf_scan_tb.sv,dbf_scan_tb,-f $(2)/chains.args,$(2)/sim.log); status=$$?; \
	grep -h "^scan-shift: chain [0-9]* length" $(2)/sim.log; \
	$(call netsim_result,scan-shift,$(2)/sim.log,$$(( $$(date +%s) - start )))
endef

# Unknown control outputs after reset: $(1) netlist, $(2) folder
define reset_x
$(call netsim_inputs,reset-x,$(1)); \
	rm -rf $(2) && mkdir -p $(2); \
	start=$$(date +%s); \
	$(call netsim,$(1),tb/dbf_reset_x_tb.sv,dbf_reset_x_tb,,$(2)/sim.log); status=$$?; \
	grep -h "^reset-x: .* unknown at\|^reset-x: VERSION" $(2)/sim.log; \
	$(call netsim_result,reset-x,$(2)/sim.log,$$(( $$(date +%s) - start )))
endef

# A copy of the netlist with one fault: $(1) kind, $(2) output
make_netlist_fault = test -f $(NETLIST) || { echo "cannot read $(NETLIST)"; exit 1; }; \
	FAULT_IN=$(NETLIST) FAULT_OUT=$(2) FAULT_KIND=$(1) FAULT_PORT=out_valid timeout $(TRACE_TIMEOUT) \
	$(OPENROAD) -no_splash -exit scripts/netlist_fault.tcl > $(basename $(2)).log 2>&1 \
	|| { tail -5 $(basename $(2)).log; echo "cannot make the $(1) fault"; exit 1; }; \
	grep -h "^netlist fault:" $(basename $(2)).log

scan-shift:
	@$(call scan_shift,$(NETLIST),$(NETSIM_DIR)/scan)

# The check must fail on a chain cut at one SCD pin (seen by the tracing) and on a flop whose SCE is tied
# low (seen only by the shift)
scan-shift-fault:
	@rm -rf $(NETSIM_DIR)/scan_fault && mkdir -p $(NETSIM_DIR)/scan_fault
	@$(call make_netlist_fault,scan-data,$(NETSIM_DIR)/scan_fault/scan_data.v)
	@if ( $(call scan_shift,$(NETSIM_DIR)/scan_fault/scan_data.v,$(NETSIM_DIR)/scan_fault/data) ) \
	  > $(NETSIM_DIR)/scan_fault/data.out 2>&1; then \
	  cat $(NETSIM_DIR)/scan_fault/data.out; echo "scan-shift-fault FAIL: the check passed a chain cut at an SCD pin"; exit 1; fi
	@grep "^scan-chains: chain [0-9]* is broken" $(NETSIM_DIR)/scan_fault/data.out \
	  || { cat $(NETSIM_DIR)/scan_fault/data.out; echo "scan-shift-fault FAIL: the cut chain failed for another reason"; exit 1; }
	@$(call make_netlist_fault,scan-enable,$(NETSIM_DIR)/scan_fault/scan_enable.v)
	@if ( $(call scan_shift,$(NETSIM_DIR)/scan_fault/scan_enable.v,$(NETSIM_DIR)/scan_fault/enable) ) \
	  > $(NETSIM_DIR)/scan_fault/enable.out 2>&1; then \
	  cat $(NETSIM_DIR)/scan_fault/enable.out; echo "scan-shift-fault FAIL: the check passed a flop with SCE tied low"; exit 1; fi
	@grep "^scan-shift FAIL: [1-9][0-9]* of" $(NETSIM_DIR)/scan_fault/enable.out \
	  || { cat $(NETSIM_DIR)/scan_fault/enable.out; echo "scan-shift-fault FAIL: SCE tied low failed for another reason"; exit 1; }
	@echo "scan-shift-fault PASS: the check failed on both faults"

reset-x:
	@$(call reset_x,$(NETLIST),$(NETSIM_DIR)/reset_x)

# The check must fail on a netlist whose out_valid flop has its reset pin tied off
reset-x-fault:
	@rm -rf $(NETSIM_DIR)/reset_x_fault && mkdir -p $(NETSIM_DIR)/reset_x_fault
	@$(call make_netlist_fault,reset,$(NETSIM_DIR)/reset_x_fault/no_reset.v)
	@if ( $(call reset_x,$(NETSIM_DIR)/reset_x_fault/no_reset.v,$(NETSIM_DIR)/reset_x_fault/run) ) \
	  > $(NETSIM_DIR)/reset_x_fault/run.out 2>&1; then \
	  cat $(NETSIM_DIR)/reset_x_fault/run.out; echo "reset-x-fault FAIL: the check passed out_valid without reset"; exit 1; fi
	@grep "^reset-x: out_valid unknown at" $(NETSIM_DIR)/reset_x_fault/run.out \
	  || { cat $(NETSIM_DIR)/reset_x_fault/run.out; echo "reset-x-fault FAIL: the check failed for another reason"; exit 1; }
	@grep "^reset-x FAIL" $(NETSIM_DIR)/reset_x_fault/run.out
	@echo "reset-x-fault PASS: the check failed on out_valid without reset"
