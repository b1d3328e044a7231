# Synthesis and layout through detailed placement, with a checkpoint per stage
# Each step reruns only when the content of its inputs changes: it depends on a stamp that holds their hashes.

include tools/tools.mk
-include flow/views.mk
-include flow/eco.mk

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
STAMP_DIR := build/flow/stamps
DESIGN_JSON ?= design.json
OPENROAD ?= openroad

RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/layout.sdc constraints/func.sdc flow/scale_rules.py

# Stamp of the prerequisites' contents, rewritten only when they differ
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place ci-flow picture check-floorplan check-floorplan-fault equivalence

# Synthesis
synth: $(SYNTH_DIR)/dbf_synth.v

$(STAMP_DIR)/synth: $(RTL_FILES) tools/synth.tcl constraints/func.sdc flow/settings.tcl
	$(content_stamp)

$(SYNTH_DIR)/dbf_synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	$(call run_synthesis,$(SYNTH_DIR),$(SYNTH_DIR)/rtl.f,constraints/func.sdc)

# Layout stages: name, script, and the files beyond the common ones that the script reads
define layout_stage
$(STAMP_DIR)/$(1): $(3) $(2) $(FLOW_COMMON)
	$$(content_stamp)

$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1)
	@mkdir -p $(FLOW_DIR)/logs
	$$(call run_stage,$(1),$(2))
	@grep -h "^outline\|^floorplan:\|^scan\|^Design area" $(FLOW_DIR)/logs/$(1).out || true
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(SYNTH_DIR)/dbf_synth.v flow/floorplan_procs.tcl flow/tracks.tcl))
$(eval $(call layout_stage,2_pdn,flow/pdn.tcl,$(FLOW_DIR)/1_floorplan.def))
$(eval $(call layout_stage,3_scan_swap,flow/scan_swap.tcl,$(FLOW_DIR)/2_pdn.def flow/scan_procs.tcl))
$(eval $(call layout_stage,4_global_place,flow/global_place.tcl,$(FLOW_DIR)/3_scan_swap.def flow/place_procs.tcl))
$(eval $(call layout_stage,5_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/4_global_place.def flow/scan_procs.tcl))
$(eval $(call layout_stage,6_detail_place,flow/detail_place.tcl,$(FLOW_DIR)/5_scan_stitch.def))
$(eval $(call layout_stage,7_clock_tree,flow/clock_tree.tcl,$(FLOW_DIR)/6_detail_place.def flow/clock_procs.tcl flow/place_procs.tcl flow/scan_procs.tcl))
$(eval $(call layout_stage,8_clock_repair,flow/clock_repair.tcl,$(FLOW_DIR)/7_clock_tree.def))
$(eval $(call layout_stage,9_global_route,flow/global_route.tcl,$(FLOW_DIR)/8_clock_repair.def))
$(eval $(call layout_stage,10_detail_route,flow/detail_route.tcl,$(FLOW_DIR)/9_global_route.def $(FLOW_DIR)/9_global_route.routable))
$(eval $(call layout_stage,10_route_eco,flow/route_eco.tcl,$(FLOW_DIR)/10_detail_route.def tools/route_repair.tcl))
$(eval $(call layout_stage,10_shift_eco,flow/shift_eco.tcl,$(FLOW_DIR)/10_route_eco.def constraints/shift.sdc))

# Detailed routing starts only from a global route without overflow
$(FLOW_DIR)/9_global_route.routable: $(FLOW_DIR)/9_global_route.odb
	$(call check_overflow,9_global_route)
	@touch $@

# Final database, DEF, netlist and parasitics
FINAL_DIR := $(FLOW_DIR)/final

$(STAMP_DIR)/11_final: $(FLOW_DIR)/10_shift_eco.def flow/final.tcl $(FLOW_COMMON)
	$(content_stamp)

$(FINAL_DIR)/dbf_final.def: $(STAMP_DIR)/11_final
	@mkdir -p $(FINAL_DIR)
	$(call run_stage,11_final,flow/final.tcl)

FINAL_FILES := $(addprefix $(FINAL_DIR)/dbf_final,.v .sdc .odb)
$(FINAL_FILES): $(FINAL_DIR)/dbf_final.def ;

# The final parasitics come from OpenROAD's extraction, which sign-off uses: the layout tool's own extraction read
# two of the worst 20 setup paths 80 and 122 ps kinder (runs/route-2.rst).
$(FINAL_DIR)/dbf_final.spef: $(FINAL_DIR)/dbf_final.def flow/final_spef.tcl
	$(OPENROAD) -no_splash -threads $(TOOL_THREADS) -exit flow/final_spef.tcl > $(FLOW_DIR)/logs/11_final_spef.out 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/11_final_spef.out; exit 1; }

$(FINAL_DIR)/dbf_final_slow.spef $(FINAL_DIR)/dbf_final_fast.spef: $(FINAL_DIR)/dbf_final.spef ;

# Timing of the final layout, one session for each mode and corner as sign-off times it
FINAL_TIMING := func_slow func_fast shift_fast
$(STAMP_DIR)/11_final_timing: $(FINAL_DIR)/dbf_final.def $(FINAL_DIR)/dbf_final.spef flow/final_timing.tcl constraints/shift.sdc \
		$(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/reports/11_final_timing.done: $(STAMP_DIR)/11_final_timing
	@for report in $(FINAL_TIMING); do \
	  REPORT_MODE=$${report%_*} REPORT_CORNER=$${report#*_} $(call run_stage,11_final_$$report,flow/final_timing.tcl); \
	  head -3 $(FLOW_DIR)/reports/11_final_$$report.rpt; \
	done
	@touch $@

final-timing: $(FLOW_DIR)/reports/11_final_timing.done

# GDS: the routed DEF with the cells' and macros' layouts, merged by KLayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)
LAYOUT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

$(FINAL_DIR)/dbf_final.gds: $(FINAL_DIR)/dbf_final.def flow/merge_gds.py
	klayout -zz -rd def_path=$< -rd gds_path=$@ -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
		-rd lefs="$(LAYOUT_LEFS)" -rd layouts="$(LAYOUT_GDS)" -r flow/merge_gds.py > $(FLOW_DIR)/logs/merge_gds.log 2>&1 \
		|| { tail -5 $(FLOW_DIR)/logs/merge_gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/merge_gds.log

.PHONY: clock route final gds final-timing
clock: $(FLOW_DIR)/8_clock_repair.odb
route: $(FLOW_DIR)/10_shift_eco.odb
final: $(FINAL_DIR)/dbf_final.def $(FINAL_DIR)/dbf_final.spef
gds: $(FINAL_DIR)/dbf_final.gds

# Placed timing and global route
$(STAMP_DIR)/6_place_report: $(FLOW_DIR)/6_detail_place.def flow/place_report.tcl $(FLOW_COMMON)
	$(content_stamp)

$(FLOW_DIR)/reports/6_place_wns.rpt: $(STAMP_DIR)/6_place_report
	$(call run_stage,6_place_report,flow/place_report.tcl)

# The DEF comes with each checkpoint
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

floorplan: $(FLOW_DIR)/1_floorplan.odb

# Congestion map from the global route's report
MACRO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

$(FLOW_DIR)/reports/6_place_congestion.png: $(FLOW_DIR)/reports/6_place_wns.rpt flow/congestion_map.py
	python3 flow/congestion_map.py $(FLOW_DIR)/6_detail_place.def $(FLOW_DIR)/reports/6_place_congestion.rpt $@ $(MACRO_LEFS)

place: $(FLOW_DIR)/6_detail_place.odb $(FLOW_DIR)/reports/6_place_wns.rpt $(FLOW_DIR)/reports/6_place_congestion.png
	@cat $(FLOW_DIR)/reports/6_place_wns.rpt $(FLOW_DIR)/reports/6_place_tns.rpt
	@$(show_overflow)

# CI: through global placement, with the checks of constraints, macros and supplies
ci-flow: $(STAMP_DIR)/4_global_place.checked

$(STAMP_DIR)/4_global_place.checked: $(FLOW_DIR)/4_global_place.odb flow/stage_checks.tcl tools/stage_checks.tcl
	@mkdir -p $(FLOW_DIR)/logs
	$(call run_stage_checks,4_global_place)
	@grep -h "^stage checks" $(FLOW_DIR)/logs/4_global_place_checks.out
	@touch $@

# Layout pictures of the placed and the routed design
picture: $(FLOW_DIR)/dbf_placed.png $(FLOW_DIR)/dbf_routed.png

$(FLOW_DIR)/dbf_placed.png: $(FLOW_DIR)/6_detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_VIEW=density PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# The routed picture is drawn from the DEF: OpenROAD's image can't colour cells by unit without its window.
$(FLOW_DIR)/dbf_routed.png: $(FLOW_DIR)/final/dbf_final.def flow/unit_picture.py
	python3 flow/unit_picture.py $< $@ $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)

# Floorplan and scan targets on the placed design, or on another stage's DEF
CHECK_DEF ?= $(FLOW_DIR)/6_detail_place.def

check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$< $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a DEF whose ingress pin was moved to the east edge
check-floorplan-fault: $(FLOW_DIR)/6_detail_place.def
	@mkdir -p $(FLOW_DIR)/fault
	FAULT_IN=$< FAULT_OUT=$(FLOW_DIR)/fault/pin_east.def $(OPENROAD) -no_splash -exit scripts/check_floorplan_fault.tcl \
		> $(FLOW_DIR)/fault/make.log 2>&1
	@if CHECK_DEF=$(FLOW_DIR)/fault/pin_east.def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
		> $(FLOW_DIR)/fault/check.log 2>&1; then \
		echo "check_floorplan passed a DEF with in_valid on the east edge"; exit 1; fi
	@grep "pin-sides *FAIL.*in_valid on the east side" $(FLOW_DIR)/fault/check.log

# Equivalence of a stage's netlist, or of synthesis's (PROOF_STAGE=synth), with the RTL
PROOF_STAGE ?= 6_detail_place
PROOF_DIR = $(realpath build)/equivalence/$(PROOF_STAGE)
proof_input = $(if $(filter synth,$(1)),$(SYNTH_DIR)/dbf_synth.v,$(FLOW_DIR)/$(1).odb)
PROOF_INPUT = $(call proof_input,$(PROOF_STAGE))

equivalence: $(PROOF_INPUT) $(SYNTH_DIR)/dbf_synth.v
	@mkdir -p build/equivalence
	$(call run_equivalence,$(PROOF_DIR),$(PROOF_STAGE),$(RTL_FILES))

# A stage's netlist against an earlier stage's (PROOF_GOLDEN), with the registers paired by name
PROOF_GOLDEN ?= synth

equivalence-pair: $(PROOF_INPUT) $(call proof_input,$(PROOF_GOLDEN))
	@mkdir -p build/equivalence
	$(call run_pair_equivalence,$(realpath build)/equivalence/pairs/$(PROOF_STAGE),$(PROOF_GOLDEN),$(PROOF_STAGE))

# The chain that covers the final netlist: synthesis against the RTL, then each stage against the one before.
# Every link is tried, and the summary line counts them.
# The links' own make calls leave the stages as this call found them.
PROOF_CHAIN := synth 6_detail_place 10_detail_route final/dbf_final
PROOF_CHAIN_INPUTS := $(foreach stage,$(PROOF_CHAIN),$(call proof_input,$(stage)))

equivalence-chain: $(PROOF_CHAIN_INPUTS)
	@passed=0; failed=0; golden=; \
	for stage in $(PROOF_CHAIN); do \
	  if [ -z "$$golden" ]; then link="equivalence PROOF_STAGE=$$stage"; \
	  else link="equivalence-pair PROOF_GOLDEN=$$golden PROOF_STAGE=$$stage"; fi; \
	  echo "equivalence chain: make $$link"; \
	  if $(MAKE) --no-print-directory $(addprefix -o ,$(PROOF_CHAIN_INPUTS)) $$link; then passed=$$((passed + 1)); \
	  else echo "equivalence chain: make $$link failed"; failed=$$((failed + 1)); fi; \
	  golden=$$stage; \
	done; \
	echo "equivalence chain: $$passed of $$((passed + failed)) links proved"; \
	test $$failed -eq 0

# Both kinds of proof must find a planted fault: the register port's acknowledge rises at the first clock
# edge after reset. A fault that shows only after a pair has passed the block ran the RTL proof's search
# out of time instead.
PROOF_FAULT_FLOP := u_regport.reg_ack$$_DFF_PN0_
PROOF_FAULT_DIR = $(realpath build)/equivalence/fault

equivalence-fault: $(SYNTH_DIR)/dbf_synth.v $(FLOW_DIR)/10_detail_route.odb $(FINAL_DIR)/dbf_final.odb
	@mkdir -p build/equivalence
	$(call eq_prepare_rtl,$(PROOF_FAULT_DIR)/synth,synth,$(RTL_FILES),$(PROOF_FAULT_FLOP))
	$(call eq_run_fault,$(PROOF_FAULT_DIR)/synth,RTL against synth with a planted fault)
	$(call eq_prepare_pair,$(PROOF_FAULT_DIR)/final,10_detail_route,final/dbf_final,$(PROOF_FAULT_FLOP))
	$(call eq_run_fault,$(PROOF_FAULT_DIR)/final,final/dbf_final against 10_detail_route with a planted fault)

.PHONY: equivalence-pair equivalence-chain equivalence-fault
