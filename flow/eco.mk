# Late changes on the routed database: make eco VARIANT=eco_a (change A on the base), make eco VARIANT=eco (change B
# on A). Each step reruns when the content of its inputs changes, the start database included.

include tools/eco.mk

VARIANT ?= eco
ECO_LAYOUTS := eco_a eco
ECO_ROOT ?= build/eco
ECO_COMMON := flow/common.tcl flow/settings.tcl flow/layout.sdc constraints/func.sdc flow/scale_rules.py
ECO_REPORTS := func_slow func_fast shift_fast

# Start of each change, and what make does for it: the base's final database is read as it stands and never
# rebuilt from here, while change A's is built first for change B.
ECO_START_eco_a := build/flow/final
ECO_START_eco := $(ECO_ROOT)/eco_a/flow/final
ECO_START_RULE_eco_a := eco-start
ECO_START_RULE_eco := $(ECO_START_eco)/dbf_final.odb

.PHONY: eco eco-equivalence eco-equivalence-fault eco-start $(addprefix eco-,$(ECO_LAYOUTS)) \
	$(addprefix eco-equivalence-,$(ECO_LAYOUTS)) $(addprefix eco-equivalence-fault-,$(ECO_LAYOUTS))

eco: eco-$(VARIANT)
eco-equivalence: eco-equivalence-$(VARIANT)
eco-equivalence-fault: eco-equivalence-fault-$(VARIANT)

# The GDS merge runs the base's rule in a sub-make pointed at a change's folder, which needs none of these rules.
ifneq ($(origin FLOW_DIR),command line)

eco_json = $(ECO_ROOT)/$(1)/design.json
eco_rtl = $(if $(wildcard $(call eco_json,$(1))),$(shell python3 -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call eco_json,$(1))))

# Stamp of the prerequisites' contents and of the start database $(1)
eco_stamp = @test -f $(1) || { echo "$(1) is missing: build the start of this change first"; exit 1; }; \
	mkdir -p $(dir $@); sha256sum $(filter-out eco-start,$^) $(1) | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Target netlist from the change's synthesis of the whole design, with the start's scan structure:
# $(1) variant, $(2) its flow folder
define eco_target_synthesis
$(2)/stamps/target: $(2)/synth/dbf_synth.v $(2)/scan_chains.tcl flow/eco_target.tcl flow/scan_procs.tcl $(ECO_COMMON)
	$$(content_stamp)

$(2)/dbf_target.v: $(2)/stamps/target
	$$(call run_eco_step,$(2),eco_target,flow/eco_target.tcl,ECO_SYNTH=$(2)/synth/dbf_synth.v \
		ECO_CHAINS=$(2)/scan_chains.tcl ECO_TARGET=$$@)
	@grep -h "^change netlist" $(2)/logs/eco_target.out
endef

# Target netlist as the start's netlist with the change's own logic joined to it (eco/VARIANT/netlist_change.*):
# $(1) variant, $(2) its flow folder, $(3) the start's final folder
ECO_GRAFT_RTL := rtl/dbf_sync.sv
ECO_GRAFT_TOP_eco := dbf_change_b
define eco_target_graft
$(2)/stamps/graft: eco/$(1)/netlist_change.sv eco/$(1)/netlist_change.sdc $(addprefix $(ECO_ROOT)/$(1)/,$(ECO_GRAFT_RTL)) \
		tools/eco_change_synth.tcl flow/settings.tcl
	$$(content_stamp)

$(2)/graft/change.v: $(2)/stamps/graft
	@mkdir -p $(2)/graft
	$$(call run_change_synthesis,$(2)/graft,$(ECO_GRAFT_TOP_$(1)),eco/$(1)/netlist_change.sdc,\
		eco/$(1)/netlist_change.sv $(addprefix $(ECO_ROOT)/$(1)/,$(ECO_GRAFT_RTL)))

$(2)/stamps/target: $(ECO_START_RULE_$(1)) $(2)/graft/change.v $(2)/synth/dbf_synth.v eco/$(1)/netlist_change.json \
		flow/eco_graft.py
	$$(call eco_stamp,$(3)/dbf_final.odb)

$(2)/dbf_target.v: $(2)/stamps/target
	@mkdir -p $(2)/logs
	python3 flow/eco_graft.py --start $(3)/dbf_final.v --start-def $(3)/dbf_final.def --change $(2)/graft/change.v \
		--design $(2)/synth/dbf_synth.v --spec eco/$(1)/netlist_change.json --output $$@.new > $(2)/logs/eco_graft.out \
		|| { cat $(2)/logs/eco_graft.out; exit 1; }
	@head -3 $(2)/logs/eco_graft.out
	@mv $$@.new $$@
endef

# Steps of one change: $(1) variant, $(2) its flow folder, $(3) the start's final folder
define eco_layout
$(2)/stamps/synth: $(call eco_json,$(1)) $(call eco_rtl,$(1)) tools/synth.tcl constraints/func.sdc flow/settings.tcl
	$$(content_stamp)

$(2)/synth/dbf_synth.v: $(2)/stamps/synth
	@mkdir -p $(2)/synth
	@printf '%s\n' $(call eco_rtl,$(1)) > $(2)/synth/rtl.f
	$$(call run_synthesis,$(2)/synth,$(2)/synth/rtl.f,constraints/func.sdc)

$(call eco_synthesis,$(2)/synth)

$(2)/synth/dbf_synth.odb: $(2)/synth/dbf_synth.v flow/eco_synth_db.tcl
	@mkdir -p $(2)/logs
	$$(call run_eco_step,$(2),eco_synth_db,flow/eco_synth_db.tcl,ECO_SYNTH=$$<)

$(2)/stamps/chains: $(ECO_START_RULE_$(1)) flow/eco_chains.tcl flow/scan_procs.tcl $(ECO_COMMON)
	$$(call eco_stamp,$(3)/dbf_final.odb)

$(2)/scan_chains.tcl: $(2)/stamps/chains
	@mkdir -p $(2)/logs
	$$(call run_eco_step,$(2),eco_chains,flow/eco_chains.tcl,ECO_START=$(3)/dbf_final.odb ECO_CHAINS=$$@)
	@grep -h "^scan chains" $(2)/logs/eco_chains.out

$(if $(wildcard eco/$(1)/netlist_change.json),$$(eval $$(call eco_target_graft,$(1),$(2),$(3))),$$(eval $$(call eco_target_synthesis,$(1),$(2))))

$(2)/stamps/eco: $(ECO_START_RULE_$(1)) $(2)/dbf_target.v $(2)/scan_chains.tcl flow/eco.tcl flow/eco_procs.tcl \
		flow/scan_procs.tcl $(ECO_NETLIST_HOOK) $(ECO_COMMON)
	$$(call eco_stamp,$(3)/dbf_final.odb)

$(2)/eco.odb: $(2)/stamps/eco
	$$(call run_eco_step,$(2),eco,flow/eco.tcl,ECO_START=$(3)/dbf_final.odb ECO_DIR=$(2) \
		ECO_CHAINS=$(2)/scan_chains.tcl ECO_TARGET=$(2)/dbf_target.v)
	@grep -h "^change:" $(2)/logs/eco.out

# The frozen check of sign-off compares the change with the database that it started from.
$(2)/start.def: $(2)/stamps/eco
	cp $(3)/dbf_final.def $$@

# Final database, files and parasitics by the base's own steps, with the change's database where the base's last
# routing stage stands
$(2)/stamps/final: $(2)/eco.odb flow/final.tcl flow/eco_base_step.tcl $(ECO_COMMON)
	$$(content_stamp)

$(2)/final/dbf_final.def: $(2)/stamps/final
	ln -sf eco.odb $(2)/10_shift_eco.odb
	$$(call run_eco_step,$(2),11_final,flow/eco_base_step.tcl,ECO_DIR=$(2) ECO_BASE_STEP=flow/final.tcl)

$(addprefix $(2)/final/dbf_final,.odb .v .sdc): $(2)/final/dbf_final.def ;

$(2)/final/dbf_final.spef: $(2)/final/dbf_final.def flow/final_spef.tcl flow/eco_base_step.tcl
	ECO_DIR=$(2) ECO_BASE_STEP=flow/final_spef.tcl ECO_THREADS=$(ECO_THREADS) $(OPENROAD) -no_splash -threads $(ECO_THREADS) -exit \
		flow/eco_base_step.tcl > $(2)/logs/11_final_spef.out 2>&1 || { tail -20 $(2)/logs/11_final_spef.out; exit 1; }

$(2)/final/dbf_final_slow.spef $(2)/final/dbf_final_fast.spef: $(2)/final/dbf_final.spef ;

# Timing in each mode and corner as sign-off times it
$(2)/stamps/report: $(2)/final/dbf_final.def $(2)/final/dbf_final.spef flow/final_timing.tcl flow/eco_report.tcl \
		flow/eco_base_step.tcl constraints/shift.sdc $(ECO_COMMON)
	$$(content_stamp)

$(2)/reports/eco_final.done: $(2)/stamps/report
	@mkdir -p $(2)/reports
	@for report in $(ECO_REPORTS); do \
	  $$(call run_eco_step,$(2),11_final_$$$$report,flow/eco_report.tcl,ECO_DIR=$(2) ECO_BASE_STEP=flow/final_timing.tcl \
	    REPORT_MODE=$$$${report%_*} REPORT_CORNER=$$$${report#*_}); \
	  head -3 $(2)/reports/11_final_$$$$report.rpt; \
	done
	@grep -h -m1 "slack" $(2)/reports/11_final_func_slow_scheduler.rpt
	@touch $$@

# GDS by the base's merge rule
$(2)/final/dbf_final.gds: $(2)/final/dbf_final.def flow/merge_gds.py
	rm -f $$@
	$$(MAKE) --no-print-directory -o $$< FLOW_DIR=$(2) $$@

eco-$(1): $(2)/final/dbf_final.gds $(2)/reports/eco_final.done $(2)/start.def
	@cat $(2)/reports/eco_change.rpt

$(call eco_equivalence,$(1),$(2),$(call eco_rtl,$(1)))
endef

$(foreach layout,$(ECO_LAYOUTS),$(eval $(call eco_layout,$(layout),$(ECO_ROOT)/$(layout)/flow,$(ECO_START_$(layout)))))

endif
