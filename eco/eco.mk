# Source copies of the late changes: make eco-source VARIANT=eco_a (change A) or VARIANT=eco (A, then B)
# build/eco/VARIANT holds the base sources with the variant's patches applied and a design.json that points
# at them. The copy is redone only when the names or contents of its inputs change.

ECO_SOURCE_DIR := build/eco
ECO_SOURCE_VARIANTS := eco_a eco
ECO_SOURCE_COPIED := rtl tb model doc tests constraints
ECO_SOURCE_BASE := $(shell find $(ECO_SOURCE_COPIED) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | LC_ALL=C sort) design.json

# Changes of each variant, in the order they apply
ECO_SOURCE_CHANGES_eco_a := eco_a
ECO_SOURCE_CHANGES_eco := eco_a eco

# Per change the design patch, then the bench patch where one exists
eco_source_patches = $(foreach change,$(ECO_SOURCE_CHANGES_$(1)),eco/$(change)/design.patch $(wildcard eco/$(change)/bench.patch))

.PHONY: eco-source eco-source-inputs

ifneq ($(filter eco-source,$(MAKECMDGOALS)),)
ifeq ($(filter $(ECO_SOURCE_VARIANTS),$(VARIANT)),)
$(error eco-source: VARIANT must be one of $(ECO_SOURCE_VARIANTS), not '$(VARIANT)')
endif
endif

eco-source: $(ECO_SOURCE_DIR)/$(VARIANT)/design.json

# The stamp is computed on every call, so that a patch or file that is added or removed counts as well
define eco_source_variant
$(ECO_SOURCE_DIR)/stamps/$(1): $(ECO_SOURCE_BASE) $(call eco_source_patches,$(1)) eco/eco.mk eco/point_design.py eco-source-inputs
	@mkdir -p $$(dir $$@)
	@sha256sum $$(filter-out eco-source-inputs,$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Only the copies are replaced: the layout steps of the change keep their results in the same folder.
$(ECO_SOURCE_DIR)/$(1)/design.json: $(ECO_SOURCE_DIR)/stamps/$(1)
	rm -rf $(addprefix $(ECO_SOURCE_DIR)/$(1)/,$(ECO_SOURCE_COPIED) design.json)
	mkdir -p $(ECO_SOURCE_DIR)/$(1)
	cp -r $(ECO_SOURCE_COPIED) $(ECO_SOURCE_DIR)/$(1)/
	find $(addprefix $(ECO_SOURCE_DIR)/$(1)/,$(ECO_SOURCE_COPIED)) \( -name __pycache__ -o -name '*.pyc' \) -prune -exec rm -rf {} +
	@for patch in $(call eco_source_patches,$(1)); do \
	  echo "eco-source: applying $$$$patch"; \
	  (cd $(ECO_SOURCE_DIR)/$(1) && git apply --whitespace=nowarn $(CURDIR)/$$$$patch) \
	    || { echo "eco-source: $$$$patch does not apply to $(ECO_SOURCE_DIR)/$(1)"; exit 1; }; \
	done
	python3 eco/point_design.py design.json $(ECO_SOURCE_DIR)/$(1) > $$@.new
	mv $$@.new $$@
endef

$(foreach variant,$(ECO_SOURCE_VARIANTS),$(eval $(call eco_source_variant,$(variant))))
