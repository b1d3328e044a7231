# Hand-off views of the base revision and of the revision with both late changes

include tools/views.mk

VIEWS_DIR := build/views
VIEWS_CORNERS := slow typical fast
# A timing model's arcs may differ from the flat layout's by this much (ns)
VIEWS_TOLERANCE := 0.010
BASE_FINAL_DIR ?= build/flow/final
ECO_FINAL_DIR ?= build/eco/eco/flow/final
ECO_FINAL_NAME ?= dbf_final
OPENROAD ?= openroad

.PHONY: views views-base views-eco views-check-fault

# A session's outcome: $(1) log stem. A failed session leaves no target, and its last lines are shown.
views_outcome = status=$$?; test $$status -eq 0 || { rm -f $@; tail -20 $(1).out; exit 1; }

# Views of one revision: $(1) revision, $(2) prefix of its variables, $(3) folder of the final database, $(4) file stem.
# The parasitics of each corner lie beside the database unless $(2)_SPEF_slow, _typical or _fast name other files.
define revision_views
$(2)_SPEF_slow ?= $(3)/$(4)_slow.spef
$(2)_SPEF_typical ?= $(3)/$(4).spef
$(2)_SPEF_fast ?= $(3)/$(4)_fast.spef
$(2)_VIEWS := $(addprefix $(VIEWS_DIR)/$(1)/,dbf.gds dbf.lef dbf.v dbf_func.sdc dbf_shift.sdc dbf_scan_chains.txt \
	$(foreach corner,$(VIEWS_CORNERS),dbf_$(corner).lib dbf_$(corner).spef work/check_$(corner).pass))

views-$(1): $$($(2)_VIEWS)

# The DEF is written with the database, so its content stands for both.
$(VIEWS_DIR)/$(1)/stamps/layout: $(3)/$(4).def $$($(2)_SPEF_slow) flow/views.tcl flow/settings.tcl \
		scripts/corner_libraries.tcl constraints/func.sdc constraints/shift.sdc
	$$(content_stamp)

$(VIEWS_DIR)/$(1)/dbf.lef: $(VIEWS_DIR)/$(1)/stamps/layout
	@mkdir -p $(VIEWS_DIR)/$(1)/work
	@$$(call run_views,$(VIEWS_DIR)/$(1)/work/layout,VIEWS_STEP=layout VIEWS_DIR=$(VIEWS_DIR)/$(1) \
		VIEWS_ODB=$(3)/$(4).odb VIEWS_SPEF=$$($(2)_SPEF_slow)); $$(call views_outcome,$(VIEWS_DIR)/$(1)/work/layout)
	@echo "views of $(1): abstract, netlist and constraints written"

$(addprefix $(VIEWS_DIR)/$(1)/,dbf.v dbf_func.sdc dbf_shift.sdc): $(VIEWS_DIR)/$(1)/dbf.lef ;

$(VIEWS_DIR)/$(1)/stamps/gds: $(3)/$(4).gds
	$$(content_stamp)

$(VIEWS_DIR)/$(1)/dbf.gds: $(VIEWS_DIR)/$(1)/stamps/gds
	cp $(3)/$(4).gds $$@

# Chain order and lengths, traced in the netlist
$(VIEWS_DIR)/$(1)/dbf_scan_chains.txt: $(VIEWS_DIR)/$(1)/dbf.v scripts/scan_chains.tcl
	@SCAN_NETLIST=$$< SCAN_ARGS=$(VIEWS_DIR)/$(1)/work/chains.args SCAN_LIST=$$@.new \
		$(OPENROAD) -no_splash -threads $(VIEWS_THREADS) -exit scripts/scan_chains.tcl > $(VIEWS_DIR)/$(1)/work/chains.log 2>&1; \
		status=$$$$?; grep -h "^scan-chains" $(VIEWS_DIR)/$(1)/work/chains.log; test $$$$status -eq 0
	@mv $$@.new $$@
endef

# Views of one corner: the arguments of revision_views, then $(5) corner
define corner_views
$(VIEWS_DIR)/$(1)/stamps/model_$(5): $(3)/$(4).def $$($(2)_SPEF_$(5)) flow/views.tcl flow/settings.tcl \
		scripts/corner_libraries.tcl constraints/func.sdc
	$$(content_stamp)

$(VIEWS_DIR)/$(1)/dbf_$(5).lib: $(VIEWS_DIR)/$(1)/stamps/model_$(5)
	@mkdir -p $(VIEWS_DIR)/$(1)/work
	@$$(call run_views,$(VIEWS_DIR)/$(1)/work/model_$(5),VIEWS_STEP=model VIEWS_CORNER=$(5) VIEWS_DIR=$(VIEWS_DIR)/$(1) \
		VIEWS_ODB=$(3)/$(4).odb VIEWS_SPEF=$$($(2)_SPEF_$(5))); $$(call views_outcome,$(VIEWS_DIR)/$(1)/work/model_$(5))
	@echo "views of $(1): $(5) timing model written"

$(VIEWS_DIR)/$(1)/work/$(5)_flat.txt: $(VIEWS_DIR)/$(1)/dbf_$(5).lib ;

$(VIEWS_DIR)/$(1)/dbf_$(5).spef: $(VIEWS_DIR)/$(1)/stamps/model_$(5)
	cp $$($(2)_SPEF_$(5)) $$@

# The model is read back and its arcs compared with the flat layout's
$(VIEWS_DIR)/$(1)/work/check_$(5).pass: $(VIEWS_DIR)/$(1)/dbf_$(5).lib $(VIEWS_DIR)/$(1)/work/$(5)_flat.txt \
		$(VIEWS_DIR)/$(1)/dbf.lef flow/views.tcl
	@$$(call run_views,$(VIEWS_DIR)/$(1)/work/check_$(5),VIEWS_STEP=check VIEWS_CORNER=$(5) VIEWS_DIR=$(VIEWS_DIR)/$(1) \
		VIEWS_TOLERANCE=$(VIEWS_TOLERANCE)); status=$$$$?; \
		grep -h "MISS$$$$\|^views-check [A-Z]" $(VIEWS_DIR)/$(1)/work/check_$(5).out || tail -5 $(VIEWS_DIR)/$(1)/work/check_$(5).out; \
		test $$$$status -eq 0 && grep "^views-check PASS" $(VIEWS_DIR)/$(1)/work/check_$(5).out > $$@.new
	@mv $$@.new $$@
endef

views_of = $(eval $(call revision_views,$(1),$(2),$(3),$(4)))$(foreach corner,$(VIEWS_CORNERS),$(eval $(call corner_views,$(1),$(2),$(3),$(4),$(corner))))

$(call views_of,base,BASE,$(BASE_FINAL_DIR),dbf_final)
$(call views_of,eco,ECO,$(ECO_FINAL_DIR),$(ECO_FINAL_NAME))

views: views-base views-eco

# The check must fail when the fast model is held against the slow corner's flat arcs
views-check-fault: $(VIEWS_DIR)/base/dbf_fast.lib $(VIEWS_DIR)/base/work/slow_flat.txt $(VIEWS_DIR)/base/dbf.lef
	@if $(call run_views,$(VIEWS_DIR)/base/work/check_fault,VIEWS_STEP=check VIEWS_CORNER=fault VIEWS_DIR=$(VIEWS_DIR)/base \
		VIEWS_MODEL=$(VIEWS_DIR)/base/dbf_fast.lib VIEWS_FIGURES=$(VIEWS_DIR)/base/work/slow_flat.txt \
		VIEWS_TOLERANCE=$(VIEWS_TOLERANCE)); then echo "views-check passed the fast model against slow arcs"; exit 1; fi
	@grep "^views-check FAIL: .* arcs differ" $(VIEWS_DIR)/base/work/check_fault.out \
		|| { tail -5 $(VIEWS_DIR)/base/work/check_fault.out; echo "views-check failed for another reason"; exit 1; }
	@echo "views-check-fault: the check failed on the fast model, as it must"
