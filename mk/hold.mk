# ------------------------------------------------------------------
# hold.mk
# Hold cells of both levels by endpoint group
# ------------------------------------------------------------------

HOLD_DIR   := $(BUILD)/hold
HOLD_CELLS  = $(PYTHON) scripts/hold_cells.py --lef $(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) $(TILE_LEF)

.PHONY: hold-cells hold-cells-cases

hold-cells:
	@mkdir -p $(HOLD_DIR)
	@$(HOLD_CELLS) --level tile --def $(BUILD)/idw_tile/final.def --out $(HOLD_DIR)/idw_tile.tsv
	@$(HOLD_CELLS) --level top --def $(BUILD)/biak_idw/final.def --out $(HOLD_DIR)/biak_idw.tsv

# A layout without hold cells and one with a net of two drivers are refused
hold-cells-cases:
	@mkdir -p $(HOLD_DIR)
	$(HOLD_CELLS) --level tile --def tests/cases/hold_none.def | tee /dev/stderr | grep -q '^FAIL  hold cells: .*no hold cell'
	$(HOLD_CELLS) --level tile --def tests/cases/hold_two_drivers.def | tee /dev/stderr | grep -q '^FAIL  hold cells: net .* has 2 drivers'
