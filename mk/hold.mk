# ------------------------------------------------------------------
# hold.mk
# Hold cells of both levels by endpoint group
# ------------------------------------------------------------------

HOLD_DIR   := $(BUILD)/hold
HOLD_CELLS  = $(PYTHON) scripts/hold_cells.py --lef $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) $(TILE_LEF)

# The top pads no path into a tile pin: the tile pads them all (specification, section 13)
TOP_HOLD_CELLS_INTO_TILES := 0

.PHONY: hold-cells hold-cells-cases

hold-cells:
	@mkdir -p $(HOLD_DIR)
	@$(HOLD_CELLS) --level tile --def $(BUILD)/idw_tile/final.def --out $(HOLD_DIR)/idw_tile.tsv
	@$(HOLD_CELLS) --level top --def $(BUILD)/biak_idw/final.def --out $(HOLD_DIR)/biak_idw.tsv \
	  --max-tile-inputs $(TOP_HOLD_CELLS_INTO_TILES)

# A layout without hold cells and one with a net of two drivers are refused
hold-cells-cases:
	@mkdir -p $(HOLD_DIR)
	$(HOLD_CELLS) --level tile --def tests/cases/hold_none.def | tee /dev/stderr | grep -q '^FAIL  hold cells: .*no hold cell'
	$(HOLD_CELLS) --level tile --def tests/cases/hold_two_drivers.def | tee /dev/stderr | grep -q '^FAIL  hold cells: net .* has 2 drivers'
	$(HOLD_CELLS) --level top --block SDFHx1_ASAP7_75t_L --max-tile-inputs $(TOP_HOLD_CELLS_INTO_TILES) \
	  --def tests/cases/hold_into_block.def | tee /dev/stderr | grep -q '^FAIL  hold cells: 1 hold cells on paths into'
