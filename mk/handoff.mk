# ------------------------------------------------------------------
# handoff.mk
# Hand-off views of both levels for integration
# ------------------------------------------------------------------

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_CASES   := $(BUILD)/handoff_cases
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# $(1) level: the finished layout that sign-off judged, written by the finish stage,
# and sign-off's extraction of it, one SPEF a corner
HANDOFF_SIGNOFF_CORNERS := SS TT FF
handoff_inputs = $(addprefix $(BUILD)/$(1)/final,.odb .def .v) \
                 $(HANDOFF_SIGNOFF_CORNERS:%=$(BUILD)/signoff/$(1)/parasitics/%.spef) \
                 $(BUILD)/signoff/$(1)/report.json
handoff_spef = $(BUILD)/signoff/$(1)/parasitics/SS.spef
HANDOFF_WORK := $(BUILD)/handoff_work

# $(1) level: every file that integration receives
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v .spef \
                  $(HANDOFF_MODES:%=_%.sdc) .odb .def)

HANDOFF_FILES := $(foreach level,$(FLOW_BLOCKS),$(call handoff_files,$(level)))

# GDS of the tile, which the top's GDS merges in
HANDOFF_MACRO_GDS := $(sort $(foreach level,$(FLOW_BLOCKS),$(GDS_MACROS_$(level))))

.PHONY: handoff handoff-inputs handoff-files check-handoff
.PHONY: handoff-cases handoff-case-missing-layout handoff-case-missing-view handoff-case-not-judged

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
	[ $$status = 0 ] || exit 1; \
	$(PYTHON) scripts/handoff_source.py --build $(BUILD) --levels $(FLOW_BLOCKS) --corners $(HANDOFF_SIGNOFF_CORNERS)

handoff-files: $(HANDOFF_FILES)

# $(1) level
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
$(HANDOFF_DIR)/$(1)/$(1).lef: $(BUILD)/$(1)/views/$(1).lef
$(HANDOFF_DIR)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
$(HANDOFF_DIR)/$(1)/$(1).spef: $(call handoff_spef,$(1))
$(HANDOFF_DIR)/$(1)/$(1).odb: $(BUILD)/$(1)/final.odb
$(HANDOFF_DIR)/$(1)/$(1).def: $(BUILD)/$(1)/final.def
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib: $(BUILD)/$(1)/final.odb $(call handoff_spef,$(1)) scripts/handoff_views.tcl \
  $(if $(filter biak_idw,$(1)),$(HANDOFF_DIR)/idw_tile/idw_tile.lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/idw_tile/idw_tile_%.lib))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	@$$(call layout_env,$(1)) FLOW_VIEW_CORNER=$(corner) TILE_VIEWS=$(abspath $(HANDOFF_DIR)/idw_tile) \
	  HANDOFF_SPEF=$(call handoff_spef,$(1)) HANDOFF_LIB=$$@ HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
	  $(LAYOUT_RUN) scripts/handoff_views.tcl > $(HANDOFF_WORK)/$(1)/views_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/views_$(corner).log; rm -f $$@; exit 1; }
	@grep -E "^Found [0-9]+ unannotated drivers|handoff model" $(HANDOFF_WORK)/$(1)/views_$(corner).log \
	  || { echo "FAIL  handoff $(1) $(corner): no annotation count or model in $(HANDOFF_WORK)/$(1)/views_$(corner).log"; \
	       rm -f $$@; exit 1; })
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc: constraints/$(1)_$(mode).sdc)
endef

$(foreach level,$(FLOW_BLOCKS),$(eval $(call handoff_level,$(level))))

# Copied whole or not at all; the timing models are written above
$(filter-out %.lib,$(HANDOFF_FILES)):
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

handoff-cases: handoff-case-missing-layout handoff-case-missing-view handoff-case-not-judged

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

# A build whose tile layout differs by one line from the one that sign-off
# judged: its extraction must not be handed off with it
handoff-case-not-judged:
	@rm -rf $(HANDOFF_CASES)/not_judged
	@for level in $(FLOW_BLOCKS); do \
	  mkdir -p $(HANDOFF_CASES)/not_judged/$$level $(HANDOFF_CASES)/not_judged/signoff/$$level; \
	  ln -s $(abspath $(BUILD))/$$level/final.def $(HANDOFF_CASES)/not_judged/$$level/final.def; \
	  ln -s $(abspath $(BUILD))/signoff/$$level/report.json $(abspath $(BUILD))/signoff/$$level/parasitics \
	    $(HANDOFF_CASES)/not_judged/signoff/$$level/; \
	done
	@rm $(HANDOFF_CASES)/not_judged/idw_tile/final.def
	@{ cat $(BUILD)/idw_tile/final.def; echo "# one line more"; } > $(HANDOFF_CASES)/not_judged/idw_tile/final.def
	$(call hier_expect_failure,handoff not judged,$(PYTHON) scripts/handoff_source.py --build $(HANDOFF_CASES)/not_judged \
	  --levels $(FLOW_BLOCKS) --corners $(HANDOFF_SIGNOFF_CORNERS),^FAIL  handoff idw_tile: .*/final.def is not the layout that sign-off judged)
