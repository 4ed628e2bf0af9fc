# ------------------------------------------------------------------
# hier.mk
# Checks across the hierarchy: flat timing, drop per instance
# ------------------------------------------------------------------

HIER          := $(BUILD)/hier
HIER_THREADS  := 4
HIER_CASES    := $(HIER)/cases

.PHONY: flat-timing ir-instances hier-cases

# ==================================================================
# Flat timing
# ==================================================================

FLAT_KEY     := biak_idw:flat_timing
FLAT_CORNERS := --corner SS $(SLOW_LIBS) --corner FF $(FAST_LIBS)
FLAT_MODES   := --mode func constraints/biak_idw_func.sdc --mode shift constraints/biak_idw_shift.sdc

# $(1) output folder, $(2) corners, $(3) modes, $(4) further options
flat_timing = $(PYTHON) scripts/flat_timing.py --top biak_idw --block idw_tile --build $(BUILD) \
                $(2) $(3) --lef $(KIT_LEFS) --run "$(LAYOUT_RUN)" --threads $(HIER_THREADS) \
                --pending signoff/pending --key $(FLAT_KEY) --out $(1) $(4)

flat-timing:
	@$(call flat_timing,$(HIER)/flat,$(FLAT_CORNERS),$(FLAT_MODES),)
