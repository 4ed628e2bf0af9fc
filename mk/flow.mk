# ------------------------------------------------------------------
# flow.mk
# Synthesis and layout stages of each block
# ------------------------------------------------------------------

FLOW_BLOCKS  := idw_tile biak_idw
BLOCK        ?= idw_tile
PYTHON       ?= python3

# ==================================================================
# Kit
# ==================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# LVT first, so it sets the units and is preferred; SLVT where time is short
kit_libs      = $(foreach vt,LVT SLVT, \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS    := $(call kit_libs,SS)
TYPICAL_LIBS := $(call kit_libs,TT)
FAST_LIBS    := $(call kit_libs,FF)
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

KIT_GDS      := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Small cells crowd the pins, and every flop must have a scan twin
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*

# Layout keeps the scan flops it swapped in, in any size
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL*

# ==================================================================
# Blocks
# ==================================================================

COMMON_RTL        := rtl/common/idw_pkg.sv $(filter-out %/idw_pkg.sv,$(wildcard rtl/common/*.sv))
SOURCES_idw_tile  := $(COMMON_RTL) $(wildcard rtl/tile/*.sv)
SOURCES_biak_idw  := $(SOURCES_idw_tile) $(wildcard rtl/top/*.sv)
SDC_idw_tile      := constraints/idw_tile_func.sdc
SDC_biak_idw      := constraints/biak_idw_func.sdc

# The top is synthesized with each tile as a cell of the tile's slow timing
# view, and its layout reads the tile's abstract, views and GDS
TILE_VIEWS              := $(BUILD)/idw_tile/views
SYNTH_SOURCES_idw_tile  := $(SOURCES_idw_tile)
SYNTH_SOURCES_biak_idw  := $(COMMON_RTL) $(wildcard rtl/top/*.sv)
SYNTH_MACROS_biak_idw   := $(TILE_VIEWS)/idw_tile_slow.lib
LAYOUT_MACROS_biak_idw  := $(addprefix $(TILE_VIEWS)/idw_tile,.lef _slow.lib _typical.lib _fast.lib)
GDS_MACROS_biak_idw     := $(BUILD)/idw_tile/final.gds

# Views and pictures read a finished layout and redo no stage
FLOW_LIB          := $(sort $(filter-out %/views.tcl %/picture.tcl,$(wildcard flow/lib/*.tcl)))
FLOW_HOOK_FILES   := $(sort $(wildcard $(LAYOUT_HOOKS)/*.tcl))

# ==================================================================
# Content stamps
# ==================================================================

# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the digest of the
# inputs' content and the settings changes, so edits that keep the content
# (checkouts, touches) redo no stage
stamp = $(shell mkdir -p $(dir $(1)) && \
          digest=$$({ cat $(sort $(2)) 2>/dev/null; echo '$(3)'; } | sha256sum | cut -c1-64) && \
          { [ -f $(1) ] && [ "$$(cat $(1))" = "$$digest" ] || echo "$$digest" > $(1); })

layout_env = FLOW_BLOCK=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(FLOW_THREADS) \
             FLOW_HOOKS=$(LAYOUT_HOOKS) PLATFORM_DIR=$(PLATFORM_DIR) \
             FLOW_LEFS="$(KIT_LEFS)" FLOW_SLOW_LIBS="$(SLOW_LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS)" \
             FLOW_TYPICAL_LIBS="$(TYPICAL_LIBS)" \
             FLOW_DONT_USE="$(LAYOUT_DONT_USE)"

# ==================================================================
# Stages of one block
# ==================================================================

define flow_block
$(1)_DIR := $(BUILD)/$(1)

$$(call stamp,$$($(1)_DIR)/stamps/synth,$(SYNTH_SOURCES_$(1)) $(SYNTH_MACROS_$(1)) $(SDC_$(1)) $(SYNTH_SCRIPT) scripts/netlist_cells.py,$(SLOW_LIBS) $(DONT_USE) $(SYNTH_VERSION))
$$(call stamp,$$($(1)_DIR)/stamps/floorplan,$(SDC_$(1)) $(LAYOUT_MACROS_$(1)) $(FLOW_LIB) $(FLOW_HOOK_FILES) $(wildcard flow/$(1)/*.tcl),$(KIT_LEFS) $(SLOW_LIBS) $(LAYOUT_DONT_USE) $(LAYOUT_VERSION))
$$(call stamp,$$($(1)_DIR)/stamps/place,$(SDC_$(1)) $(LAYOUT_MACROS_$(1)) $(FLOW_LIB) $(FLOW_HOOK_FILES) $(wildcard flow/$(1)/*.tcl),$(SLOW_LIBS) $(LAYOUT_DONT_USE) $(LAYOUT_VERSION))
$$(call stamp,$$($(1)_DIR)/stamps/cts,$(SDC_$(1)) $(LAYOUT_MACROS_$(1)) $(FLOW_LIB) $(FLOW_HOOK_FILES) $(wildcard flow/$(1)/*.tcl),$(SLOW_LIBS) $(FAST_LIBS) $(LAYOUT_DONT_USE) $(LAYOUT_VERSION))
$$(call stamp,$$($(1)_DIR)/stamps/route,$(SDC_$(1)) $(LAYOUT_MACROS_$(1)) $(FLOW_LIB) $(FLOW_HOOK_FILES) $(wildcard flow/$(1)/*.tcl),$(SLOW_LIBS) $(FAST_LIBS) $(LAYOUT_DONT_USE) $(LAYOUT_VERSION))
$$(call stamp,$$($(1)_DIR)/stamps/final,$(SDC_$(1)) $(LAYOUT_MACROS_$(1)) $(FLOW_LIB) $(FLOW_HOOK_FILES) $(wildcard flow/$(1)/*.tcl),$(SLOW_LIBS) $(FAST_LIBS) $(LAYOUT_DONT_USE) $(LAYOUT_VERSION))
$$(call stamp,$$($(1)_DIR)/stamps/gds,$(GDS_MACROS_$(1)),)

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/stamps/synth
	@mkdir -p $$($(1)_DIR)/logs $$($(1)_DIR)/reports
	@echo "synth $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$$@ SYNTH_THREADS=$(FLOW_THREADS) SYNTH_SDC=$(SDC_$(1)) \
	  SYNTH_SOURCES="$(SYNTH_SOURCES_$(1))" SYNTH_LIBS="$(SLOW_LIBS) $(SYNTH_MACROS_$(1))" SYNTH_DONT_USE="$(DONT_USE)" \
	  $(SYNTH_RUN) > $$($(1)_DIR)/logs/synth.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/synth.log; exit 1; }
	@$(PYTHON) scripts/netlist_cells.py $$@ $(KIT_LEFS) > $$($(1)_DIR)/reports/synth_cells.txt
	@cat $$($(1)_DIR)/reports/synth_cells.txt

$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/stamps/floorplan $$($(1)_DIR)/synth.v
	@echo "floorplan $(1)"
	@$(call layout_env,$(1)) FLOW_NETLIST=$$($(1)_DIR)/synth.v \
	  $(LAYOUT_RUN) flow/lib/floorplan.tcl > $$($(1)_DIR)/logs/floorplan.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/floorplan.log; exit 1; }

$$($(1)_DIR)/place.odb: $$($(1)_DIR)/stamps/place $$($(1)_DIR)/floorplan.odb
	@echo "place $(1)"
	@$(call layout_env,$(1)) \
	  $(LAYOUT_RUN) flow/lib/place.tcl > $$($(1)_DIR)/logs/place.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/place.log; exit 1; }
	@cat $$($(1)_DIR)/reports/place_wns.txt

$$($(1)_DIR)/cts.odb: $$($(1)_DIR)/stamps/cts $$($(1)_DIR)/place.odb
	@echo "cts $(1)"
	@$(call layout_env,$(1)) \
	  $(LAYOUT_RUN) flow/lib/cts.tcl > $$($(1)_DIR)/logs/cts.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/cts.log; exit 1; }
	@cat $$($(1)_DIR)/reports/cts_wns.txt

$$($(1)_DIR)/route.odb: $$($(1)_DIR)/stamps/route $$($(1)_DIR)/cts.odb
	@echo "route $(1)"
	@$(call layout_env,$(1)) \
	  $(LAYOUT_RUN) flow/lib/route.tcl > $$($(1)_DIR)/logs/route.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/route.log; exit 1; }
	@cat $$($(1)_DIR)/reports/route_wns.txt

$$($(1)_DIR)/final.odb: $$($(1)_DIR)/stamps/final $$($(1)_DIR)/route.odb
	@echo "finish $(1)"
	@$(call layout_env,$(1)) \
	  $(LAYOUT_RUN) flow/lib/finish.tcl > $$($(1)_DIR)/logs/finish.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/finish.log; exit 1; }
	@cat $$($(1)_DIR)/reports/final_wns.txt

# Timing views one corner a session; the abstract comes with the slow one.
# Links at the block folder keep the older paths working.
$$($(1)_DIR)/views/$(1)_slow.lib $$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/final.odb $$($(1)_DIR)/final.gds flow/lib/views.tcl flow/lib/abstract_pins.py
	@echo "views $(1) slow"
	@$(call layout_env,$(1)) FLOW_VIEW_CORNER=slow \
	  $(LAYOUT_RUN) flow/lib/views.tcl > $$($(1)_DIR)/logs/views_slow.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/views_slow.log; exit 1; }
	@$(PYTHON) flow/lib/abstract_pins.py --lef $$($(1)_DIR)/views/$(1)_abstract.lef \
	  --tech $(firstword $(KIT_LEFS)) --gds $$($(1)_DIR)/final.gds --top $(1) \
	  --map $(PLATFORM_DIR)/KLayout/asap7.lyt --out $$($(1)_DIR)/views/$(1).lef
	@ln -sf views/$(1).lef $$($(1)_DIR)/$(1).lef
	@ln -sf views/$(1)_slow.lib $$($(1)_DIR)/$(1)_slow.lib

$$($(1)_DIR)/views/$(1)_typical.lib: $$($(1)_DIR)/final.odb flow/lib/views.tcl
	@echo "views $(1) typical"
	@$(call layout_env,$(1)) FLOW_VIEW_CORNER=typical \
	  $(LAYOUT_RUN) flow/lib/views.tcl > $$($(1)_DIR)/logs/views_typical.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/views_typical.log; exit 1; }

$$($(1)_DIR)/views/$(1)_fast.lib: $$($(1)_DIR)/final.odb flow/lib/views.tcl
	@echo "views $(1) fast"
	@$(call layout_env,$(1)) FLOW_VIEW_CORNER=fast \
	  $(LAYOUT_RUN) flow/lib/views.tcl > $$($(1)_DIR)/logs/views_fast.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/logs/views_fast.log; exit 1; }
	@ln -sf views/$(1)_fast.lib $$($(1)_DIR)/$(1)_fast.lib

# Routed DEF merged with the kit's cell layouts. A macro's GDS counts by its
# content, so the parent's GDS does not set off the macro's own stages, but
# it must exist before the merge reads it.
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.odb flow/lib/stream_gds.py $$($(1)_DIR)/stamps/gds | $(GDS_MACROS_$(1))
	@echo "gds $(1)"
	@$(PYTHON) flow/lib/stream_gds.py --def $$($(1)_DIR)/final.def --top $(1) --out $$@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS) $(filter %.lef,$(LAYOUT_MACROS_$(1)))) \
	  $(addprefix --gds ,$(KIT_GDS) $(GDS_MACROS_$(1))) \
	  > $$($(1)_DIR)/logs/gds.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/gds.log; exit 1; }
	@tail -1 $$($(1)_DIR)/logs/gds.log

endef

$(foreach block,$(FLOW_BLOCKS),$(eval $(call flow_block,$(block))))

# ==================================================================
# Targets
# ==================================================================

.PHONY: synth floorplan place cts route finish views gds
.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile finish-tile views-tile gds-tile picture-tile

synth:     $(BUILD)/$(BLOCK)/synth.v
floorplan: $(BUILD)/$(BLOCK)/floorplan.odb
place:     $(BUILD)/$(BLOCK)/place.odb
cts:       $(BUILD)/$(BLOCK)/cts.odb
route:     $(BUILD)/$(BLOCK)/route.odb
finish:    $(BUILD)/$(BLOCK)/final.odb
views:     $(addprefix $(BUILD)/$(BLOCK)/views/$(BLOCK),.lef _slow.lib _typical.lib _fast.lib)
gds:       $(BUILD)/$(BLOCK)/final.gds

synth-tile:     $(BUILD)/idw_tile/synth.v
floorplan-tile: $(BUILD)/idw_tile/floorplan.odb
place-tile:     $(BUILD)/idw_tile/place.odb
cts-tile:       $(BUILD)/idw_tile/cts.odb
route-tile:     $(BUILD)/idw_tile/route.odb
finish-tile:    $(BUILD)/idw_tile/final.odb
views-tile:     $(addprefix $(BUILD)/idw_tile/views/idw_tile,.lef _slow.lib _typical.lib _fast.lib)
gds-tile:       $(BUILD)/idw_tile/final.gds

# Layout picture of the tile for the documents
picture-tile: $(BUILD)/idw_tile/final.odb
	@mkdir -p doc/images
	@QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(KIT_LEFS)" FLOW_DEF=$(BUILD)/idw_tile/final.def \
	  FLOW_IMAGE=doc/images/idw_tile.png openroad -exit flow/lib/picture.tcl \
	  > $(BUILD)/idw_tile/logs/picture.log 2>&1 || { tail -20 $(BUILD)/idw_tile/logs/picture.log; exit 1; }

# ==================================================================
# Floorplan and scan check
# ==================================================================

# Targets of the tile: 64% at the start, cache pins south under their lane, the rest north, the limits' layers
TILE_CHECK = $(PYTHON) scripts/check_floorplan.py $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(KIT_LEFS))) \
             --package rtl/common/idw_pkg.sv --chains TILE_CHAINS --utilization 64 --side 'sc_*' south --side '*' north \
             --skip centre 'no port group of the tile is centred; its north pins stand over their lanes' \
             --limits signoff/idw_tile.limits.toml --settings flow/idw_tile/setup.tcl

.PHONY: check-floorplan-tile check-floorplan-cases

check-floorplan-tile: $(BUILD)/idw_tile/place.odb
	$(TILE_CHECK) --floorplan $(BUILD)/idw_tile/floorplan.def --placed $(BUILD)/idw_tile/place.def

# Each bad case must be refused on its own item
FLOORPLAN_CASES := $(BUILD)/floorplan_cases

check-floorplan-cases: $(BUILD)/idw_tile/place.odb
	@mkdir -p $(FLOORPLAN_CASES)
	@for entry in "layers:--floorplan $(BUILD)/idw_tile/floorplan.def --placed $(BUILD)/idw_tile/place.def --settings tests/cases/signal_layers_m7.tcl" \
	              "pin sides:--floorplan tests/cases/cache_pin_north.def --placed tests/cases/cache_pin_north.def"; do \
	  item=$${entry%%:*}; \
	  if $(TILE_CHECK) $${entry#*:} > $(FLOORPLAN_CASES)/tile_case.txt; then \
	    cat $(FLOORPLAN_CASES)/tile_case.txt; echo "FAIL  tile floorplan case $$item: passed"; exit 1; \
	  fi; \
	  cat $(FLOORPLAN_CASES)/tile_case.txt; \
	  grep -q "^FAIL  $$item " $(FLOORPLAN_CASES)/tile_case.txt \
	    || { echo "FAIL  tile floorplan case $$item: not refused on its own item"; exit 1; }; \
	  echo "PASS  tile floorplan case $$item: refused as expected"; \
	done
