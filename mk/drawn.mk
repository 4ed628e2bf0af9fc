# ------------------------------------------------------------------
# drawn.mk
# Own checks on the drawn layouts of both levels, each over the whole die:
# the abstracts cover the blocks' metal, no gap on a metal layer lies under
# its spacing, and every supply strap has a width that its grid sets
# ------------------------------------------------------------------

DRAWN_DIR   := $(BUILD)/drawn
DRAWN_MAP   = $(PLATFORM_DIR)/KLayout/asap7.lyt
DRAWN_TECH  = $(firstword $(KIT_LEFS))

.PHONY: check-abstract-tile check-abstract-top check-abstract-cases
.PHONY: check-gaps-tile check-gaps-top check-gaps-cases

# ==================================================================
# Abstract cover
# ==================================================================

# $(call check_abstract,BLOCK,LEF,LOG)
check_abstract = $(PYTHON) scripts/check_abstract.py --lef $(2) --gds $(BUILD)/$(1)/final.gds --top $(1) \
                   --map $(DRAWN_MAP) > $(3) 2>&1; status=$$?; grep -v '^PASS  M' $(3); exit $$status

check-abstract-tile: $(BUILD)/idw_tile/views/idw_tile.lef $(BUILD)/idw_tile/final.gds
	@mkdir -p $(DRAWN_DIR)
	@$(call check_abstract,idw_tile,$<,$(DRAWN_DIR)/abstract_idw_tile.log)

check-abstract-top: $(BUILD)/biak_idw/views/biak_idw.lef $(BUILD)/biak_idw/final.gds
	@mkdir -p $(DRAWN_DIR)
	@$(call check_abstract,biak_idw,$<,$(DRAWN_DIR)/abstract_biak_idw.log)

# The tile's abstract without the metal that the cut-back would open: the
# check must refuse it
check-abstract-cases: $(BUILD)/idw_tile/views/idw_tile.lef $(BUILD)/idw_tile/final.gds
	@mkdir -p $(DRAWN_DIR)/cases
	@awk -f tests/cases/abstract_uncovered.awk $< > $(DRAWN_DIR)/cases/idw_tile_uncovered.lef
	@if $(PYTHON) scripts/check_abstract.py --lef $(DRAWN_DIR)/cases/idw_tile_uncovered.lef \
	      --gds $(BUILD)/idw_tile/final.gds --top idw_tile --map $(DRAWN_MAP) --layers "M3 M5" \
	      > $(DRAWN_DIR)/cases/abstract_uncovered.log 2>&1; then \
	  echo "FAIL  check_abstract.py passed an abstract that leaves the tile's metal open"; exit 1; \
	elif ! grep -q '^FAIL  M3: .* pieces of drawn metal neither under an obstruction nor touching a pin' \
	      $(DRAWN_DIR)/cases/abstract_uncovered.log; then \
	  echo "FAIL  check_abstract.py refused the uncovered abstract for another reason:"; \
	  tail -3 $(DRAWN_DIR)/cases/abstract_uncovered.log; exit 1; \
	fi
	@echo "PASS  check_abstract.py refuses the tile's abstract with the cut-back's metal left open"

# ==================================================================
# Gaps at any edge
# ==================================================================

# $(call check_gaps,BLOCK,LOG)
check_gaps = $(PYTHON) scripts/check_gaps.py --gds $(BUILD)/$(1)/final.gds --top $(1) --tech $(DRAWN_TECH) \
               --map $(DRAWN_MAP) --out $(DRAWN_DIR)/gaps_$(1).txt > $(2) 2>&1; status=$$?; cat $(2); exit $$status

check-gaps-tile: $(BUILD)/idw_tile/final.gds
	@mkdir -p $(DRAWN_DIR)
	@$(call check_gaps,idw_tile,$(DRAWN_DIR)/gaps_idw_tile.log)

check-gaps-top: $(BUILD)/biak_idw/final.gds
	@mkdir -p $(DRAWN_DIR)
	@$(call check_gaps,biak_idw,$(DRAWN_DIR)/gaps_biak_idw.log)

# A copy of the tile's layout with a wire planted on M3 whose end stops
# 2 nm short of another's: both measures must find it, and only there
check-gaps-cases: $(BUILD)/idw_tile/final.gds
	@mkdir -p $(DRAWN_DIR)/cases
	@$(PYTHON) tests/cases/gap_planted.py --gds $< --top idw_tile --out $(DRAWN_DIR)/cases/idw_tile_gap.gds
	@if $(PYTHON) scripts/check_gaps.py --gds $(DRAWN_DIR)/cases/idw_tile_gap.gds --top idw_tile \
	      --tech $(DRAWN_TECH) --map $(DRAWN_MAP) --layers M3 > $(DRAWN_DIR)/cases/gap_planted.log 2>&1; then \
	  echo "FAIL  check_gaps.py passed a layout with a 2 nm gap on M3"; exit 1; \
	elif ! grep -q '^FAIL  M3: 1 gaps under 18 nm' $(DRAWN_DIR)/cases/gap_planted.log \
	  || ! grep -q '^FAIL  M3: 1 line ends facing closer than 31 nm' $(DRAWN_DIR)/cases/gap_planted.log; then \
	  echo "FAIL  check_gaps.py did not find the planted gap alone:"; cat $(DRAWN_DIR)/cases/gap_planted.log; exit 1; \
	fi
	@echo "PASS  check_gaps.py finds the planted 2 nm gap on M3, by both measures and nowhere else"

# ==================================================================
# Strap widths
# ==================================================================

# The widths that each level's grid sets (flow/idw_tile/floorplan.tcl,
# flow/biak_idw/grid.tcl and setup.tcl's grid_upper_width): a strap or rail
# of any other width is one that the grid builder squeezed in
STRAPS_idw_tile := --width M1=0.018 --width M2=0.018 --width M5=0.120 --width M6=0.288 --width M7=0.544
STRAPS_biak_idw := $(STRAPS_idw_tile) --width M8=1.600 --width M9=1.600

.PHONY: check-straps-tile check-straps-top check-straps-cases

check-straps-tile: $(BUILD)/idw_tile/final.odb
	@$(PYTHON) scripts/check_straps.py --def $(BUILD)/idw_tile/final.def $(STRAPS_idw_tile)

check-straps-top: $(BUILD)/biak_idw/final.odb
	@$(PYTHON) scripts/check_straps.py --def $(BUILD)/biak_idw/final.def $(STRAPS_biak_idw)

# The top's layout with one M7 strap drawn 32 nm wide: the check must
# refuse it on M7 alone
check-straps-cases: $(BUILD)/biak_idw/final.odb
	@mkdir -p $(DRAWN_DIR)/cases
	@sed -f tests/cases/strap_narrow_m7.sed $(BUILD)/biak_idw/final.def > $(DRAWN_DIR)/cases/strap_narrow_m7.def
	@if $(PYTHON) scripts/check_straps.py --def $(DRAWN_DIR)/cases/strap_narrow_m7.def $(STRAPS_biak_idw) \
	      > $(DRAWN_DIR)/cases/strap_narrow_m7.log 2>&1; then \
	  echo "FAIL  check_straps.py passed a layout with a 32 nm M7 strap"; exit 1; \
	elif ! grep -q '^FAIL  M7: .* supply wires, 1 of a width other than 0.544 um' $(DRAWN_DIR)/cases/strap_narrow_m7.log \
	  || [ "$$(grep -c '^FAIL  M' $(DRAWN_DIR)/cases/strap_narrow_m7.log)" != 1 ]; then \
	  echo "FAIL  check_straps.py did not refuse the narrow strap on M7 alone:"; cat $(DRAWN_DIR)/cases/strap_narrow_m7.log; exit 1; \
	fi
	@echo "PASS  check_straps.py refuses the top's layout with one M7 strap 32 nm wide, on M7 alone"
