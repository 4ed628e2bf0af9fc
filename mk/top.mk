# ------------------------------------------------------------------
# top.mk
# Top-level picture, bumps, floorplan check and flow gate
# ------------------------------------------------------------------

TOP_DIR      := $(BUILD)/biak_idw
GATE_DIR     := $(BUILD)/flow_gate
TILE_LEF     := $(TILE_VIEWS)/idw_tile.lef
BUMPS        := signoff/biak_idw_bumps.toml

.PHONY: finish-top views-top gds-top picture-top bumps-top check-bumps-top
.PHONY: flow-gate-tile flow-gate-top flow-gate-cases

finish-top: $(TOP_DIR)/final.odb
views-top:  $(addprefix $(TOP_DIR)/views/biak_idw,.lef _slow.lib _typical.lib _fast.lib)
gds-top:    $(TOP_DIR)/final.gds

# ==================================================================
# Layout picture
# ==================================================================

picture-top: $(TOP_DIR)/final.odb
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(KIT_LEFS) $(TILE_LEF)" FLOW_DEF=$(TOP_DIR)/final.def \
	  FLOW_IMAGE=doc/images/biak_idw.png FLOW_IMAGE_RESOLUTION=0.8 FLOW_IMAGE_HIDE="V7 M8 V8 M9" openroad -exit flow/lib/picture.tcl \
	  > $(TOP_DIR)/logs/picture.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(KIT_LEFS) $(TILE_LEF)" FLOW_DEF=$(TOP_DIR)/final.def \
	  FLOW_IMAGE=doc/images/biak_idw_band.png FLOW_IMAGE_RESOLUTION=0.03 FLOW_IMAGE_AREA="545 0 590 9" \
	  FLOW_IMAGE_HIDE="V6 M7 V7 M8 V8 M9" openroad -exit flow/lib/picture.tcl \
	  > $(TOP_DIR)/logs/picture_band.log 2>&1 || { tail -20 $(TOP_DIR)/logs/picture_band.log; exit 1; }

# ==================================================================
# Bump sources for the drop analysis
# ==================================================================

# The committed file is written from the floorplan's outline and straps,
# and the check fails when a new floorplan would change it
bumps-top: $(TOP_DIR)/floorplan.odb
	$(PYTHON) flow/biak_idw/bump_sources.py $(TOP_DIR)/floorplan.def --out $(BUMPS)

check-bumps-top: $(TOP_DIR)/floorplan.odb
	@$(PYTHON) flow/biak_idw/bump_sources.py $(TOP_DIR)/floorplan.def --out $(TOP_DIR)/bumps.toml
	@cmp -s $(TOP_DIR)/bumps.toml $(BUMPS) \
	  || { echo "FAIL  $(BUMPS) differs from the floorplan's bumps; run make bumps-top"; exit 1; }
	@echo "PASS  $(BUMPS) matches the floorplan"

# ==================================================================
# Floorplan check
# ==================================================================

# Targets of the top: cache ports south under their tile, every other group north, pixel export and
# the render clock and reset centred, the tiles in R0, the limits' layers. The top has no starting
# utilization, since the tile row and the band size its die, and its chains pass through the tiles.
TOP_CHECK = $(PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(KIT_LEFS)) $(TILE_LEF)) \
            --skip utilization 'the tile row and the band size the die, not a starting utilization' \
            --skip settings 'the top sets no floorplan utilization' \
            --skip chains 'chains pass through the tile macros, which this script cannot trace; make scan-flush-top flushes every one' \
            --side 'sc_*' south --side 'px_*' north --side 'ahb_*' north --side 'scan_*' north \
            --side 'render_*' north --side 'fabric_*' north \
            --centre 'px_*' --centre render_clk --centre render_rst_n --tile-instance 'u_tile{}' --tiles 8 \
            --limits signoff/biak_idw.limits.toml --settings flow/biak_idw/setup.tcl

.PHONY: check-floorplan-top check-floorplan-top-cases

check-floorplan-top: $(TOP_DIR)/place.odb
	$(TOP_CHECK) --placed $(TOP_DIR)/place.def

# Each bad case must be refused on its own item

# A cache port on the north edge, one under the next tile, and the pixel-export span pulled west
TOP_MOVES := pin_sides:sc_rd_addr[2]:north=1 cache_pins:sc_rd_addr[2]:dx=141696 centre:px_valid:dx=-400000

check-floorplan-top-cases: $(TOP_DIR)/place.odb
	@mkdir -p $(FLOORPLAN_CASES)
	@for move in $(TOP_MOVES); do \
	  name=$${move%%:*}; rest=$${move#*:}; \
	  awk -v pin="$${rest%%:*}" -v $${rest#*:} -f tests/cases/top_pin_moved.awk $(TOP_DIR)/place.def \
	    > $(FLOORPLAN_CASES)/top_$$name.def || exit 1; \
	done
	@for entry in "layers:--placed $(TOP_DIR)/place.def --settings tests/cases/top_signal_layers_m8.tcl" \
	              "pin sides:--placed $(FLOORPLAN_CASES)/top_pin_sides.def" \
	              "cache pins:--placed $(FLOORPLAN_CASES)/top_cache_pins.def" \
	              "centre:--placed $(FLOORPLAN_CASES)/top_centre.def"; do \
	  item=$${entry%%:*}; \
	  if $(TOP_CHECK) $${entry#*:} > $(FLOORPLAN_CASES)/top_case.txt; then \
	    cat $(FLOORPLAN_CASES)/top_case.txt; echo "FAIL  top floorplan case $$item: passed"; exit 1; \
	  fi; \
	  cat $(FLOORPLAN_CASES)/top_case.txt; \
	  grep -q "^FAIL  $$item " $(FLOORPLAN_CASES)/top_case.txt \
	    || { echo "FAIL  top floorplan case $$item: not refused on its own item"; exit 1; }; \
	  [ $$(grep -c '^FAIL' $(FLOORPLAN_CASES)/top_case.txt) = 1 ] \
	    || { echo "FAIL  top floorplan case $$item: refused on other items too"; exit 1; }; \
	  echo "PASS  top floorplan case $$item: refused as expected"; \
	done

# ==================================================================
# Flow gate
# ==================================================================

# $(1) block. Facts of the block's final layout, then the judgement
define flow_gate
	@mkdir -p $(GATE_DIR)/$(1)
	@test -f $(BUILD)/$(1)/final.odb || { echo "FAIL  $(1): no final layout under $(BUILD)/$(1)"; exit 1; }
	@$(call layout_env,$(1)) FLOW_GATE_STAGE=final FLOW_GATE_REPORT=$(GATE_DIR)/$(1)/gate.tsv \
	  $(LAYOUT_RUN) flow/lib/gate.tcl > $(GATE_DIR)/$(1)/gate.log 2>&1 \
	  || { tail -20 $(GATE_DIR)/$(1)/gate.log; echo "FAIL  $(1): the flow's facts could not be read"; exit 1; }
	$(PYTHON) scripts/flow_gate.py --block $(1) --report $(GATE_DIR)/$(1)/gate.tsv --pending signoff/pending
endef

# The gate judges the layout that the flow left and builds none, so a
# missing database fails it
flow-gate-tile:
	$(call flow_gate,idw_tile)

flow-gate-top:
	$(call flow_gate,biak_idw)

# Each bad case must be refused on its own item
GATE_CASES := unrouted:routing:unrouted_nets hold:slack:hold/func/FF

flow-gate-cases:
	@mkdir -p $(GATE_DIR)
	@for entry in $(GATE_CASES); do \
	  case=$${entry%%:*}; item=$${entry#*:}; \
	  report=tests/cases/flow_gate_$$case.tsv; \
	  if $(PYTHON) scripts/flow_gate.py --block biak_idw --report $$report > $(GATE_DIR)/case_$$case.txt; then \
	    echo "FAIL  the flow gate passed $$report"; exit 1; \
	  fi; \
	  grep -q "^FAIL  biak_idw:$$item " $(GATE_DIR)/case_$$case.txt \
	    || { cat $(GATE_DIR)/case_$$case.txt; echo "FAIL  $$report was not refused on $$item"; exit 1; }; \
	  echo "PASS  the flow gate refuses $$report on $$item"; \
	done
