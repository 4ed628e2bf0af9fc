# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels for integration
# ------------------------------------------------------------------

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_CASES   := $(BUILD)/handoff_cases
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# $(1) level: the finished layout that sign-off judged, written by the finish stage
handoff_inputs = $(addprefix $(BUILD)/$(1)/final,.odb .def .v .spef)

# $(1) level: every file that integration receives
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v .spef \
                  $(HANDOFF_MODES:%=_%.sdc) .odb .def)

HANDOFF_FILES := $(foreach level,$(FLOW_BLOCKS),$(call handoff_files,$(level)))

# GDS of the tile, which the top's GDS merges in
HANDOFF_MACRO_GDS := $(sort $(foreach level,$(FLOW_BLOCKS),$(GDS_MACROS_$(level))))

.PHONY: handoff handoff-inputs handoff-files check-handoff
.PHONY: handoff-cases handoff-case-missing-layout handoff-case-missing-view

# ==================================================================
# Hand-off
# ==================================================================

# The layouts are never redone here. A missing one fails, and so does one
# that the flow would rebuild, because it is no longer the layout that
# sign-off judged. Views and GDS are made from it where they are missing.
# The tile's GDS comes first in a make of its own, because the stamp of the
# top's GDS is taken from its content when make starts.
handoff: handoff-inputs
	@$(MAKE) -s --no-print-directory $(HANDOFF_MACRO_GDS)
	@$(MAKE) --no-print-directory handoff-files
	@$(MAKE) --no-print-directory check-handoff

handoff-inputs:
	@status=0; \
	for level in $(FLOW_BLOCKS); do \
	  for file in $(call handoff_inputs,$$level); do \
	    if [ ! -s $$file ]; then \
	      echo "FAIL  handoff $$level: $$file is missing; make signoff builds it"; status=1; \
	    fi; \
	  done; \
	done; \
	[ $$status = 0 ] || exit 1; \
	for level in $(FLOW_BLOCKS); do \
	  if ! $(MAKE) -q --no-print-directory $(BUILD)/$$level/final.odb; then \
	    echo "FAIL  handoff $$level: $(BUILD)/$$level/final.odb is older than its sources; make signoff rebuilds it"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

handoff-files: $(HANDOFF_FILES)

# $(1) level
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
$(HANDOFF_DIR)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
$(HANDOFF_DIR)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
$(HANDOFF_DIR)/$(1)/$(1).spef: $(BUILD)/$(1)/final.spef
$(HANDOFF_DIR)/$(1)/$(1).odb: $(BUILD)/$(1)/final.odb
$(HANDOFF_DIR)/$(1)/$(1).def: $(BUILD)/$(1)/final.def
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib: $(BUILD)/$(1)/views/$(1)_$(corner).lib)
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc: constraints/$(1)_$(mode).sdc)
endef

$(foreach level,$(FLOW_BLOCKS),$(eval $(call handoff_level,$(level))))

# Copied whole or not at all
$(HANDOFF_FILES):
	@mkdir -p $(@D)
	@cp $< $@.part && mv $@.part $@
	@echo "handoff $(@F)"

# ==================================================================
# Check
# ==================================================================

check-handoff:
	@$(PYTHON) scripts/check_handoff.py --dir $(HANDOFF_DIR) --levels $(FLOW_BLOCKS) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# ==================================================================
# Bad inputs
# ==================================================================

handoff-cases: handoff-case-missing-layout handoff-case-missing-view

# A build folder without layouts must stop the hand-off before any view is made
handoff-case-missing-layout:
	@rm -rf $(HANDOFF_CASES)/no_layout && mkdir -p $(HANDOFF_CASES)/no_layout
	$(call hier_expect_failure,handoff missing layout,$(MAKE) -s --no-print-directory handoff BUILD=$(HANDOFF_CASES)/no_layout,^FAIL  handoff idw_tile: .*/final.odb is missing)

# A complete hand-off, linked without the tile's fast Liberty
handoff-case-missing-view:
	@$(PYTHON) scripts/check_handoff.py --dir $(HANDOFF_DIR) --levels $(FLOW_BLOCKS) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) > /dev/null \
	  || { echo "FAIL  case handoff missing view: $(HANDOFF_DIR) is not a complete hand-off; run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_CASES)/missing_view
	@for level in $(FLOW_BLOCKS); do \
	  mkdir -p $(HANDOFF_CASES)/missing_view/$$level; \
	  for file in $(abspath $(HANDOFF_DIR))/$$level/*; do ln -s $$file $(HANDOFF_CASES)/missing_view/$$level/; done; \
	done
	@rm $(HANDOFF_CASES)/missing_view/idw_tile/idw_tile_fast.lib
	$(call hier_expect_failure,handoff missing view,$(MAKE) -s --no-print-directory check-handoff HANDOFF_DIR=$(HANDOFF_CASES)/missing_view,^FAIL  handoff idw_tile: missing .*idw_tile_fast.lib)
