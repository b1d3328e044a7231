# Command lines of the late-change stage, for flow/eco.mk

ECO_THREADS ?= 4
# Synthesis sets its own thread count, so its run is held to this many cores instead.
ECO_CPUS ?= 0-3
ECO_NETLIST_HOOK := tools/eco_netlist.tcl

# A step of a late change: $(1) the change's flow folder, $(2) step name, $(3) script, $(4) its environment
run_eco_step = $(4) ECO_THREADS=$(ECO_THREADS) ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) \
	$(LAYPNR) -threads $(ECO_THREADS) -exit -log $(1)/logs/$(2).log $(3) > $(1)/logs/$(2).out 2>&1 \
	|| { tail -20 $(1)/logs/$(2).out; exit 1; }

# Synthesis of a change with the base's script: $(1) output folder
define eco_synthesis
$(1)/dbf_synth.v: GATESYN := taskset --cpu-list $(ECO_CPUS) $(GATESYN)
endef

# The logic that a change adds, synthesized alone: $(1) output folder, $(2) top module, $(3) constraints,
# $(4) RTL files
define run_change_synthesis
	taskset --cpu-list $(ECO_CPUS) $(GATESYN) tools/eco_change_synth.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 \
		|| { tail -20 $(1)/synth.log; exit 1; }
	@grep -h "^cells\|^registers" $(1)/results.rpt
endef

# The checker refuses paths through links, and build/ may be one.
ECO_BUILD_REAL = $(or $(realpath build),$(error build/ is missing))

# Equivalence of a change's final netlist with its RTL, as the base's chain proves it: the RTL against the change's
# synthesis, with that synthesis's hints, then the synthesis against the final netlist, register by register.
# A change's stages are named by their path from the project's root, since a path from the base's flow folder
# leaves the project where build/ is a link: $(1) variant, $(2) its flow folder, $(3) its RTL files.
eco_stage = $(1)
eco_proof = $(ECO_BUILD_REAL)/$(patsubst build/%,%,$(1))/equivalence

define eco_equivalence
eco-equivalence-$(1): SYNTH_DIR := $(2)/synth
eco-equivalence-$(1): $(2)/final/dbf_final.odb $(2)/synth/dbf_synth.odb
	$$(call run_equivalence,$$(call eco_proof,$(2))/rtl,$(call eco_stage,$(2)/synth/dbf_synth),$(3))
	$$(call run_pair_equivalence,$$(call eco_proof,$(2))/final,$(call eco_stage,$(2)/synth/dbf_synth),$(call eco_stage,$(2)/final/dbf_final))

# The second proof must find the base's planted fault in the change's final netlist
eco-equivalence-fault-$(1): $(2)/final/dbf_final.odb $(2)/synth/dbf_synth.odb
	$$(call eq_prepare_pair,$$(call eco_proof,$(2))/fault,$(call eco_stage,$(2)/synth/dbf_synth),$(call eco_stage,$(2)/final/dbf_final),$$(PROOF_FAULT_FLOP))
	$$(call eq_run_fault,$$(call eco_proof,$(2))/fault,final netlist against synthesis with a planted fault)
endef
