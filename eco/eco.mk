# Source copies of the late changes: make eco-source VARIANT=eco_a (change A) or VARIANT=eco (A, then B)
# build/eco/VARIANT holds the base sources with the variant's patches applied and a design.json that points
# at them. The copy is redone only when the names or contents of its inputs change.

ECO_SOURCE_DIR := build/eco
ECO_PATCH_DIR := eco
ECO_SOURCE_VARIANTS := eco_a eco
ECO_SOURCE_COPIED := rtl tb model doc tests constraints
ECO_SOURCE_BASE := $(shell find $(ECO_SOURCE_COPIED) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | LC_ALL=C sort) design.json

# Changes of each variant, in the order they apply
ECO_SOURCE_CHANGES_eco_a := eco_a
ECO_SOURCE_CHANGES_eco := eco_a eco

# Per change the design patch, then the bench patch where one exists
eco_source_patches = $(foreach change,$(ECO_SOURCE_CHANGES_$(1)),$(ECO_PATCH_DIR)/$(change)/design.patch \
	$(wildcard $(ECO_PATCH_DIR)/$(change)/bench.patch))

# Files that a patch names, from its headers alone. Hunk lines are counted, so that an added line beginning with
# "++" is never taken for a header.
ECO_PATCH_FILES = awk ' \
	old_lines > 0 || new_lines > 0 { \
	  if ($$0 ~ /^-/) old_lines--; else if ($$0 ~ /^\+/) new_lines--; else if ($$0 !~ /^\\/) { old_lines--; new_lines-- }; \
	  next }; \
	/^--- / { old = $$2 }; \
	/^\+\+\+ / { name = ($$2 == "/dev/null") ? old : $$2; sub(/^[^\/]*\//, "", name); print name }; \
	/^@@ / { old_lines = (split(substr($$2, 2), range, ",") > 1) ? range[2] : 1; \
	  new_lines = (split(substr($$3, 2), range, ",") > 1) ? range[2] : 1 }'

# Patches of variant $(1) onto its copy. GNU patch is used because git apply, run in a folder inside a git work
# tree (build/ as a plain folder of the checkout), skips every file outside that folder and still exits 0.
# The step fails on a hunk that does not apply, a named file that ends up as in the base, and any reject or
# backup file in the copy.
eco_source_apply = \
	copy=$(ECO_SOURCE_DIR)/$(1); failed=0; patched=; \
	for patch in $(call eco_source_patches,$(1)); do \
	  echo "eco-source: applying $$patch"; \
	  case $$patch in /*) input=$$patch ;; *) input=$(CURDIR)/$$patch ;; esac; \
	  names=$$($(ECO_PATCH_FILES) $$patch) || names=; \
	  if [ -z "$$names" ]; then echo "eco-source: $$patch names no file"; failed=1; fi; \
	  patched="$$patched $$names"; \
	  patch --directory=$$copy --input=$$input --strip=1 --forward --fuzz=0 --no-backup-if-mismatch --batch \
	    < /dev/null || { echo "eco-source: $$patch does not apply in full to $$copy"; failed=1; }; \
	done; \
	for name in $$(printf '%s\n' $$patched | LC_ALL=C sort -u); do \
	  if [ -e $$copy/$$name ] && [ -e $$name ] && cmp -s $$copy/$$name $$name; then \
	    echo "eco-source: $$copy/$$name is unchanged by the patches"; failed=1; \
	  elif [ ! -e $$copy/$$name ] && [ ! -e $$name ]; then \
	    echo "eco-source: $$name is named by a patch but exists in neither $$copy nor the base"; failed=1; \
	  fi; \
	done; \
	leftovers=$$(find $(addprefix $$copy/,$(ECO_SOURCE_COPIED)) \( -name '*.rej' -o -name '*.orig' \) -print); \
	if [ -n "$$leftovers" ]; then echo "eco-source: reject or backup files in $$copy:" $$leftovers; failed=1; fi; \
	test $$failed -eq 0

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
	@$$(call eco_source_apply,$(1))
	python3 eco/point_design.py design.json $(ECO_SOURCE_DIR)/$(1) > $$@.new
	mv $$@.new $$@
endef

$(foreach variant,$(ECO_SOURCE_VARIANTS),$(eval $(call eco_source_variant,$(variant))))

# Fault test of the source step: change A with one bad patch each, which must stop the step with its own message
ECO_SOURCE_FAULT_DIR := build/h-src/eco-source-fault
ECO_SOURCE_FAULTS := context unchanged leftover
eco_source_fault_patch = $(ECO_SOURCE_FAULT_DIR)/$(1)/patches/eco_a/design.patch

.PHONY: eco-source-fault

eco-source-fault: $(foreach fault,$(ECO_SOURCE_FAULTS),$(call eco_source_fault_patch,$(fault)))
	$(call eco_source_fault_case,context,does not apply in full)
	$(call eco_source_fault_case,unchanged,is unchanged by the patches)
	$(call eco_source_fault_case,leftover,reject or backup files)
	@echo "eco-source-fault: every bad patch was refused"

# $(1) fault, $(2) part of the message that the step must give
define eco_source_fault_case
@rm -rf $(ECO_SOURCE_FAULT_DIR)/$(1)/copy
@if $(MAKE) --no-print-directory eco-source VARIANT=eco_a ECO_SOURCE_DIR=$(ECO_SOURCE_FAULT_DIR)/$(1)/copy \
    ECO_PATCH_DIR=$(ECO_SOURCE_FAULT_DIR)/$(1)/patches > $(ECO_SOURCE_FAULT_DIR)/$(1)/log 2>&1; then \
  echo "eco-source-fault: the $(1) patch was accepted (log in $(ECO_SOURCE_FAULT_DIR)/$(1)/log)"; exit 1; \
elif grep -F "$(2)" $(ECO_SOURCE_FAULT_DIR)/$(1)/log; then \
  echo "eco-source-fault: the $(1) patch was refused"; \
else \
  echo "eco-source-fault: the $(1) patch failed without '$(2)'"; cat $(ECO_SOURCE_FAULT_DIR)/$(1)/log; exit 1; \
fi
endef

# Design patch with one context line of the scheduler altered
$(call eco_source_fault_patch,context): eco/eco_a/design.patch eco/eco.mk
	@mkdir -p $(@D)
	awk '/^\+\+\+ / { scheduler = ($$0 ~ /rtl\/dbf_sched\.sv/) } \
	  scheduler && !altered && /^ ./ { $$0 = $$0 " // altered"; altered = 1 } 1' $< > $@
	@! cmp -s $< $@ || { echo "eco-source-fault: $< has no scheduler context line to alter"; rm $@; exit 1; }

# A hunk that replaces the scheduler's first line with itself
$(call eco_source_fault_patch,unchanged): rtl/dbf_sched.sv eco/eco.mk
	@mkdir -p $(@D)
	{ echo '--- a/$<'; echo '+++ b/$<'; echo '@@ -1 +1 @@'; sed -n '1s/^/-/p; 1s/^-/+/p' $<; } > $@

# The real design patch, plus a stray backup file
$(call eco_source_fault_patch,leftover): eco/eco_a/design.patch eco/eco.mk
	@mkdir -p $(@D)
	{ cat $<; echo '--- /dev/null'; echo '+++ b/rtl/dbf_sched.sv.orig'; echo '@@ -0,0 +1 @@'; echo '+module dbf_sched;'; } > $@
