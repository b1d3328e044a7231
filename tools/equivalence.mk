# Equivalence proofs with eqcheck, for flow/flow.mk

# Every proof runs on four threads with a wall-clock budget; only exit 0 passes.
EQ_THREADS := 4
EQ_BUDGET_S := 3600

# Proof netlist of synthesis or a stage: $(1) stage, $(2) proof folder, $(3) file name, $(4) flip-flop that
# gets a planted fault, or nothing
eq_netlist = PROOF_STAGE=$(1) PROOF_NETLIST=$(2)/inputs/$(3).v PROOF_FAULT='$(4)' $(LAYPNR) -threads 1 -exit \
	-log $(2)/$(3).log tools/eq_netlist.tcl > $(2)/$(3).out 2>&1 || { tail -5 $(2)/$(3).out; exit 1; }

# The checker in folder $(1) for proof $(2): the verdict, wall time and threads go to result.txt.
# A run passes only with exit 0 and a verdict line that says EQUIVALENT.
define eq_run
	@cd $(1) && start=$$(date +%s); status=0; $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	verdict=$$(grep -h "Verdict:" eqcheck.log | tail -1 | sed 's/.*Verdict: //'); \
	echo "$(2): exit $$status, $$(( $$(date +%s) - start )) s, $(EQ_THREADS) threads: $${verdict:-no verdict}" \
		| tee result.txt | cut -c1-400; \
	test $$status -eq 0 && case "$$verdict" in EQUIVALENT*) ;; *) exit 1;; esac
endef

# The same for a planted fault, which has to end as exit 1 (a difference found)
define eq_run_fault
	@cd $(1) && status=0; $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	verdict=$$(grep -h "Verdict:" eqcheck.log | tail -1 | sed 's/.*Verdict: //'); \
	echo "$(2): exit $$status: $${verdict:-no verdict}" | tee result.txt | cut -c1-400; \
	test $$status -eq 1 || { echo "$(2): the planted fault was not found"; exit 1; }
endef

# A netlist against the RTL: $(1) real folder, $(2) stage or synth, $(3) RTL files, $(4) fault flip-flop.
# The checker refuses links and inputs in its working folder, so the inputs go one folder below.
# Job: scan_en held at 0, both clocks and resets named, clock gates read as enables as the hints ask, and no
# guard on pulses, which two clocks would trip. Where the reference holds x, golden_x becomes dont_care.
define eq_prepare_rtl
	rm -rf $(1) && mkdir -p $(1)/inputs
	cp -r $(SYNTH_DIR)/hints $(1)/inputs/hints
	$(GATESYN) ref --top dbf $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) --remove-port scan_out --threads $(EQ_THREADS) \
		--findings $(1)/inputs/findings.txt -o $(1)/inputs/ref.v $(3) > $(1)/reference.log 2>&1 \
		|| { tail -5 $(1)/reference.log; exit 1; }
	$(call eq_netlist,$(2),$(1),net,$(4))
	@printf '%s\n' "$$eqcheck_job" > $(1)/job.yaml
	@if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(1)/inputs/findings.txt; then \
		sed -i 's/^golden_x: free/golden_x: dont_care/' $(1)/job.yaml; fi
endef

define run_equivalence
	$(call eq_prepare_rtl,$(1),$(2),$(3),)
	$(call eq_run,$(1),RTL against $(2))
endef

comma := ,
eq_liberty := [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBERTY),'$(lib)'))]

define eqcheck_job
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'dbf'
verilog_design2_top: 'dbf'
liberty_files: $(eq_liberty)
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
threads: $(EQ_THREADS)
budget_wall_s: $(EQ_BUDGET_S)
endef
export eqcheck_job

# A stage's netlist against an earlier one's, registers paired by name: $(1) real folder, $(2) earlier stage or
# synth, $(3) later stage, $(4) fault flip-flop.
# Both copies lose the scan outputs and lockup latches, and scan_en is held at 0, so the claim is the
# functional mode. Pairing makes it a combinational proof of every register's pins and every output.
# The guard on pulses is off as in the RTL proof: it also stops at the scan chain's reads of synchronizer
# outputs, which the earlier netlist lacks.
define eq_prepare_pair
	rm -rf $(1) && mkdir -p $(1)/inputs
	$(call eq_netlist,$(2),$(1),golden,)
	$(call eq_netlist,$(3),$(1),candidate,$(4))
	@printf '%s\n' "$$eqcheck_pair_job" > $(1)/job.yaml
endef

define run_pair_equivalence
	$(call eq_prepare_pair,$(1),$(2),$(3),)
	$(call eq_run,$(1),$(3) against $(2))
endef

define eqcheck_pair_job
input_paths: ['inputs/golden.v', 'inputs/candidate.v']
verilog_design1_top: 'dbf'
verilog_design2_top: 'dbf'
liberty_files: $(eq_liberty)
registers: paired
clock: ['clk', 'reg_clk']
constants: {scan_en: 0}
control_rule: off
threads: $(EQ_THREADS)
budget_wall_s: $(EQ_BUDGET_S)
endef
export eqcheck_pair_job
