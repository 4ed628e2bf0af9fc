# ------------------------------------------------------------------
# hier.mk
# Checks across the hierarchy: flat timing, drop per instance
# ------------------------------------------------------------------

HIER          := $(BUILD)/hier
HIER_THREADS  := 4
HIER_CASES    := $(HIER)/cases

.PHONY: flat-timing ir-instances ir-maps images-ir hier-cases

# ==================================================================
# Flat timing
# ==================================================================

FLAT_KEY     := flat_timing
FLAT_CORNERS := --corner SS $(SLOW_LIBS) --corner FF $(FAST_LIBS)
FLAT_MODES   := --mode func constraints/biak_idw_func.sdc --mode shift constraints/biak_idw_shift.sdc

# $(1) output folder, $(2) corners, $(3) modes, $(4) further options
flat_timing = $(PYTHON) scripts/flat_timing.py --top biak_idw --block idw_tile --build $(BUILD) \
                $(2) $(3) --lef $(KIT_LEFS) --run "$(LAYOUT_RUN)" --threads $(HIER_THREADS) \
                --pending signoff/pending --key $(FLAT_KEY) --out $(1) $(4)

flat-timing:
	@$(call flat_timing,$(HIER)/flat,$(FLAT_CORNERS),$(FLAT_MODES),)

# ==================================================================
# Clock arrival at the tiles
# ==================================================================

# Offset of each tile's mean arrival from the band's, in ps, by corner:
# target, tolerance either side, and the largest spread over the tiles
# (specification, section 11.1)
CLOCK_ARRIVAL_TARGET_SS    ?= 10
CLOCK_ARRIVAL_TOLERANCE_SS ?= 12
CLOCK_ARRIVAL_SPREAD_SS    ?= 16
CLOCK_ARRIVAL_TARGET_FF    ?= 6
CLOCK_ARRIVAL_TOLERANCE_FF ?= 4
CLOCK_ARRIVAL_SPREAD_FF    ?= 8

CLOCK_ARRIVAL_CORNERS := --corner SS $(SLOW_LIBS) --corner FF $(FAST_LIBS)
CLOCK_ARRIVAL_LIMITS   = --limit SS $(CLOCK_ARRIVAL_TARGET_SS) $(CLOCK_ARRIVAL_TOLERANCE_SS) $(CLOCK_ARRIVAL_SPREAD_SS) \
                         --limit FF $(CLOCK_ARRIVAL_TARGET_FF) $(CLOCK_ARRIVAL_TOLERANCE_FF) $(CLOCK_ARRIVAL_SPREAD_FF)
CLOCK_ARRIVAL_SUBSETS := --subset feed 'g_feed*' --subset fifo_output 'g_feed*.u_fifo.out_*_q*' \
                         --subset skid 'u_input_buffer.skid_slot*' --subset beat 'u_distributor.slots_q*'

# Offset of the pixel-export input registers from the band's mean, in ps, by
# group and corner: target and tolerance either side (specification, section
# 11.2), and the slacks that bound them
CLOCK_ARRIVAL_SUBSET_LIMITS := --subset-limit skid FF -31 10 --subset-limit skid SS -40 16 \
                               --subset-limit beat FF -17 10 --subset-limit beat SS -17 12
CLOCK_ARRIVAL_SLACK_GROUPS  := --slack-group skid 'u_input_buffer.skid_slot*' u_input_buffer.u_skid_gate.u_icg \
                               --slack-group beat 'u_distributor.slots_q*' u_distributor.u_beat_gate.u_icg

# $(1) output folder, $(2) corners, $(3) limits, $(4) further options
clock_arrival = $(PYTHON) scripts/clock_arrival.py --top biak_idw --block idw_tile --build $(BUILD) \
                  --mode func constraints/biak_idw_func.sdc --clock render_clk $(2) $(3) $(CLOCK_ARRIVAL_SUBSETS) \
                  $(CLOCK_ARRIVAL_SLACK_GROUPS) \
                  --lef $(KIT_LEFS) --run "$(LAYOUT_RUN)" --threads $(HIER_THREADS) --out $(1) $(4)

.PHONY: clock-arrival
clock-arrival:
	@$(call clock_arrival,$(HIER)/arrival,$(CLOCK_ARRIVAL_CORNERS),$(CLOCK_ARRIVAL_LIMITS) $(CLOCK_ARRIVAL_SUBSET_LIMITS),)

# ==================================================================
# Drop per tile instance
# ==================================================================

# The top's drop comes from its whole sign-off run when there is one, else
# from a drop analysis of its own under $(HIER)/top_ir
HIER_TOP_IR   = $(firstword $(patsubst %/VDD.voltage.csv,%,$(wildcard $(BUILD)/signoff/biak_idw/ir/VDD.voltage.csv)) $(HIER)/top_ir/ir)
HIER_TILE_IR := $(BUILD)/signoff/idw_tile/ir

# $(1) output folder, $(2) tile drop folder, $(3) top drop folder
ir_instances = $(PYTHON) scripts/ir_instances.py --top biak_idw --block idw_tile --top-netlist $(BUILD)/biak_idw/final.v \
                 --top-ir $(3) --block-ir $(2) --top-def $(BUILD)/biak_idw/final.def \
                 --block-def $(BUILD)/idw_tile/final.def --scale 1.25 --limit-pct 3.0 \
                 --top-share-pct 1.9 --block-share-pct 0.5 --out $(1)

ir-instances:
	@echo "top drop from $(HIER_TOP_IR), tile drop from $(HIER_TILE_IR)"
	@$(call ir_instances,$(HIER)/ir,$(HIER_TILE_IR),$(HIER_TOP_IR))

# ==================================================================
# Drop maps and table per tile instance
# ==================================================================

IR_IMAGES := doc/images/ir

# $(1) output folder, $(2) tile drop folder, $(3) top drop folder, $(4) bump file
ir_maps = $(PYTHON) scripts/ir_maps.py --top biak_idw --block idw_tile --top-netlist $(BUILD)/biak_idw/final.v \
            --top-ir $(3) --block-ir $(2) --top-def $(BUILD)/biak_idw/final.def \
            --block-def $(BUILD)/idw_tile/final.def --bumps $(4) --scale 1.25 --limit-pct 3.0 \
            --top-share-pct 1.9 --block-share-pct 0.5 --out $(1)

ir-maps:
	@echo "top drop from $(HIER_TOP_IR), tile drop from $(HIER_TILE_IR), bumps from $(BUMPS)"
	@$(call ir_maps,$(HIER)/maps,$(HIER_TILE_IR),$(HIER_TOP_IR),$(BUMPS))

# The pictures under doc/images/ir are generated here from the build's drop
# maps and are never edited by hand
images-ir: ir-maps
	@rm -rf $(IR_IMAGES) && mkdir -p $(IR_IMAGES)
	cp $(HIER)/maps/*.png $(IR_IMAGES)/
	@echo "$(IR_IMAGES): generated by make images-ir from $(HIER_TOP_IR) and $(HIER_TILE_IR)"

# Power and drop of the top alone, which sign-off allows only while no
# whole run holds the machine
.PHONY: ir-top
ir-top:
	@if pgrep -af "signoff run" | grep -v -- "--only" | grep -q .; then \
	  echo "FAIL  ir-top: a whole sign-off run is going"; exit 1; fi
	signoff run signoff/biak_idw.toml --only power,ir --out $(HIER)/top_ir -j $(HIER_THREADS)

# ==================================================================
# Bad inputs
# ==================================================================

# $(1) case, $(2) command, $(3) expected failure line
define hier_expect_failure
	@output=$$($(2) 2>&1); \
	status=$$?; \
	echo "$$output" | grep -E '^(PASS|FAIL|OPEN)'; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -Eq '$(3)'; then \
	  echo "PASS  case $(1): refused as expected"; \
	else \
	  echo "FAIL  case $(1): not refused as expected (exit $$status)"; \
	  exit 1; \
	fi
endef

# $(1) case, $(2) command, $(3) expected finding
define hier_expect_finding
	@output=$$($(2) 2>&1); \
	status=$$?; \
	echo "$$output" | grep -E '^(PASS|FAIL|HOT|NOTE)'; \
	if [ $$status -eq 0 ] && echo "$$output" | grep -Eq '$(3)'; then \
	  echo "PASS  case $(1): found as expected"; \
	else \
	  echo "FAIL  case $(1): not found as expected (exit $$status)"; \
	  exit 1; \
	fi
endef

# $(1) case, $(2) command, $(3) expected line, $(4) line that must not come.
# The exit status is not judged, so the case holds whatever the other inputs give.
define hier_expect_line
	@output=$$($(2) 2>&1); \
	status=$$?; \
	echo "$$output" | grep -E '^(PASS|FAIL|NOTE)'; \
	if echo "$$output" | grep -Eq '$(3)' && ! echo "$$output" | grep -Eq '$(4)'; then \
	  echo "PASS  case $(1): found as expected (exit $$status)"; \
	else \
	  echo "FAIL  case $(1): not found as expected (exit $$status)"; \
	  exit 1; \
	fi
endef

FLAT_CASE_CORNER := --corner SS $(SLOW_LIBS)
FLAT_CASE_MODE   := --mode func constraints/biak_idw_func.sdc
FLAT_CASE_SPEF    = $(firstword $(wildcard $(BUILD)/signoff/idw_tile/parasitics/SS.spef) $(BUILD)/idw_tile/final.spef)

.PHONY: hier-case-flat-missing hier-case-flat-no-nets hier-case-flat-lost-nets hier-case-flat-fast-clock
.PHONY: hier-case-flat-no-reference
.PHONY: hier-case-arrival-missing hier-case-arrival-tolerance hier-case-arrival-subset
.PHONY: hier-case-ir-missing hier-case-ir-hot-cell hier-case-ir-unpowered hier-case-maps-bad-bump
.PHONY: hier-case-maps-hot-box hier-case-maps-unknown-cell hier-case-ir-moved-cell hier-case-ir-blockage-order

hier-cases: hier-case-flat-missing hier-case-flat-no-nets hier-case-flat-lost-nets hier-case-flat-fast-clock \
            hier-case-flat-no-reference \
            hier-case-arrival-missing hier-case-arrival-tolerance hier-case-arrival-subset \
            hier-case-ir-missing hier-case-ir-hot-cell hier-case-ir-unpowered hier-case-maps-bad-bump \
            hier-case-maps-hot-box hier-case-maps-unknown-cell hier-case-ir-moved-cell hier-case-ir-blockage-order

hier-case-flat-missing:
	@mkdir -p $(HIER_CASES)
	@rm -f $(HIER_CASES)/missing.spef
	$(call hier_expect_failure,flat missing spef,$(call flat_timing,$(HIER_CASES)/flat_missing,$(FLAT_CASE_CORNER),$(FLAT_CASE_MODE),--block-spef $(HIER_CASES)/missing.spef),^FAIL  flat timing: block parasitics missing)

hier-case-flat-no-nets:
	@mkdir -p $(HIER_CASES)
	@awk -f tests/cases/hier_flat_no_nets.awk $(FLAT_CASE_SPEF) > $(HIER_CASES)/no_nets.spef
	$(call hier_expect_failure,flat no nets,$(call flat_timing,$(HIER_CASES)/flat_no_nets,$(FLAT_CASE_CORNER),$(FLAT_CASE_MODE),--block-spef $(HIER_CASES)/no_nets.spef),^FAIL  flat timing func SS: [0-9]+ unannotated)

hier-case-flat-lost-nets:
	@mkdir -p $(HIER_CASES)
	@awk -f tests/cases/hier_flat_lost_nets.awk $(FLAT_CASE_SPEF) > $(HIER_CASES)/lost_nets.spef
	@if cmp -s $(FLAT_CASE_SPEF) $(HIER_CASES)/lost_nets.spef; then echo "FAIL  case flat lost nets: the awk script changed nothing"; exit 1; fi
	$(call hier_expect_failure,flat lost nets,$(call flat_timing,$(HIER_CASES)/flat_lost_nets,$(FLAT_CASE_CORNER),$(FLAT_CASE_MODE),--block-spef $(HIER_CASES)/lost_nets.spef),^FAIL  flat timing func SS: unannotated drivers that need parasitics)

hier-case-flat-fast-clock:
	@mkdir -p $(HIER_CASES)
	@sed -f tests/cases/hier_flat_fast_clock.sed constraints/biak_idw_func.sdc > $(HIER_CASES)/fast_clock.sdc
	@if cmp -s constraints/biak_idw_func.sdc $(HIER_CASES)/fast_clock.sdc; then echo "FAIL  case flat fast clock: the sed script changed nothing"; exit 1; fi
	$(call hier_expect_failure,flat fast clock,$(call flat_timing,$(HIER_CASES)/flat_fast_clock,$(FLAT_CASE_CORNER),--mode func $(HIER_CASES)/fast_clock.sdc,),^FAIL  flat timing func SS: setup WNS -)

# Constraints whose port budgets name no mean clock arrival leave the flat
# session no reference to take among the top's own registers
hier-case-flat-no-reference:
	@mkdir -p $(HIER_CASES)
	@sed -e 's/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/' constraints/biak_idw_func.sdc > $(HIER_CASES)/no_reference.sdc
	@if cmp -s constraints/biak_idw_func.sdc $(HIER_CASES)/no_reference.sdc; then echo "FAIL  case flat no reference: the sed script changed nothing"; exit 1; fi
	$(call hier_expect_failure,flat no reference,$(call flat_timing,$(HIER_CASES)/flat_no_reference,$(FLAT_CASE_CORNER),--mode func $(HIER_CASES)/no_reference.sdc,),^FAIL  flat timing: func SS: session exit 1.*takes no port budget from the mean clock arrival)

hier-case-arrival-missing:
	@mkdir -p $(HIER_CASES)
	@rm -f $(HIER_CASES)/missing.spef
	$(call hier_expect_failure,arrival missing spef,$(call clock_arrival,$(HIER_CASES)/arrival_missing,$(FLAT_CASE_CORNER),--limit SS 0 0 0,--block-spef $(HIER_CASES)/missing.spef),^FAIL  clock arrival SS: block parasitics missing)

# No layout places eight tiles within a hundredth of a ps of the band
hier-case-arrival-tolerance:
	@mkdir -p $(HIER_CASES)
	$(call hier_expect_failure,arrival tolerance,$(call clock_arrival,$(HIER_CASES)/arrival_tolerance,$(FLAT_CASE_CORNER),--limit SS 0 0.01 0.01,),^FAIL  clock arrival SS u_tile[0-7]: midway offset)

# The skid registers stand well ahead of the band, so a target of the band's
# own mean with a hundredth of a ps either side refuses them
hier-case-arrival-subset:
	@mkdir -p $(HIER_CASES)
	$(call hier_expect_failure,arrival subset,$(call clock_arrival,$(HIER_CASES)/arrival_subset,$(FLAT_CASE_CORNER),--limit SS 10 12 16 --subset-limit skid SS 0 0.01,),^FAIL  clock arrival SS skid: midway offset)

hier-case-ir-missing:
	@rm -rf $(HIER_CASES)/ir_missing && mkdir -p $(HIER_CASES)/ir_missing
	$(call hier_expect_failure,ir missing tile map,$(call ir_instances,$(HIER_CASES)/ir_missing/out,$(HIER_CASES)/ir_missing,$(HIER_TOP_IR)),^FAIL  ir instances: drop analysis log missing: $(HIER_CASES)/ir_missing/)

hier-case-ir-hot-cell:
	@rm -rf $(HIER_CASES)/ir_hot && mkdir -p $(HIER_CASES)/ir_hot
	@cp $(HIER_TILE_IR)/VDD.log $(HIER_TILE_IR)/VSS.log $(HIER_TILE_IR)/VSS.voltage.csv $(HIER_CASES)/ir_hot/
	@awk -f tests/cases/hier_ir_hot_cell.awk $(HIER_TILE_IR)/VDD.voltage.csv > $(HIER_CASES)/ir_hot/VDD.voltage.csv
	$(call hier_expect_failure,ir hot cell,$(call ir_instances,$(HIER_CASES)/ir_hot/out,$(HIER_CASES)/ir_hot,$(HIER_TOP_IR)),^FAIL  ir u_tile[0-9]+ VDD: [0-9.]+% at 1.25 times)

hier-case-ir-unpowered:
	@rm -rf $(HIER_CASES)/ir_unpowered && mkdir -p $(HIER_CASES)/ir_unpowered/ir
	@for file in $(abspath $(HIER_TOP_IR))/*; do ln -s $$file $(HIER_CASES)/ir_unpowered/ir/; done
	@rm $(HIER_CASES)/ir_unpowered/ir/VDD.tcl
	@sed -E -f tests/cases/hier_ir_unpowered_tiles.sed $(HIER_TOP_IR)/VDD.tcl > $(HIER_CASES)/ir_unpowered/ir/VDD.tcl
	@if cmp -s $(HIER_TOP_IR)/VDD.tcl $(HIER_CASES)/ir_unpowered/ir/VDD.tcl; then echo "FAIL  case ir unpowered: the sed script changed nothing"; exit 1; fi
	$(call hier_expect_failure,ir unpowered tiles,$(call ir_instances,$(HIER_CASES)/ir_unpowered/out,$(HIER_TILE_IR),$(HIER_CASES)/ir_unpowered/ir),^FAIL  ir instances: the top.s drop analysis gave u_tile[0-9]+ no power)

hier-case-maps-bad-bump:
	@rm -rf $(HIER_CASES)/maps_bad_bump && mkdir -p $(HIER_CASES)/maps_bad_bump
	@sed -f tests/cases/hier_maps_bad_bump.sed $(BUMPS) > $(HIER_CASES)/maps_bad_bump/bumps.toml
	@if cmp -s $(BUMPS) $(HIER_CASES)/maps_bad_bump/bumps.toml; then echo "FAIL  case maps bad bump: the sed script changed nothing"; exit 1; fi
	$(call hier_expect_failure,maps bad bump,$(call ir_maps,$(HIER_CASES)/maps_bad_bump/out,$(HIER_TILE_IR),$(HIER_TOP_IR),$(HIER_CASES)/maps_bad_bump/bumps.toml),^FAIL  ir maps: .*bumps.toml: VSS feed point 1 not parsed)

# The box spans tile x 100 to 110 um and y 10 to 20 um, and the spot must lie inside it
MAPS_CASE_HOT_BOX := ^HOT   ir maps: u_tile0 VDD, 1 hot spot, .*\(tile x 1(0[0-9]|10)\.[0-9] to 1(0[0-9]|10)\.[0-9], y (1[0-9]|20)\.[0-9] to (1[0-9]|20)\.[0-9]\)

hier-case-maps-hot-box:
	@rm -rf $(HIER_CASES)/maps_hot_box && mkdir -p $(HIER_CASES)/maps_hot_box
	@cp $(HIER_TILE_IR)/VDD.log $(HIER_TILE_IR)/VSS.log $(HIER_TILE_IR)/VSS.voltage.csv $(HIER_CASES)/maps_hot_box/
	@awk -f tests/cases/hier_maps_hot_box.awk $(HIER_TILE_IR)/VDD.voltage.csv > $(HIER_CASES)/maps_hot_box/VDD.voltage.csv
	@if cmp -s $(HIER_TILE_IR)/VDD.voltage.csv $(HIER_CASES)/maps_hot_box/VDD.voltage.csv; then echo "FAIL  case maps hot box: the awk script changed nothing"; exit 1; fi
	$(call hier_expect_finding,maps hot box,$(call ir_maps,$(HIER_CASES)/maps_hot_box/out,$(HIER_CASES)/maps_hot_box,$(HIER_TOP_IR),$(BUMPS)),$(MAPS_CASE_HOT_BOX))

hier-case-maps-unknown-cell:
	@rm -rf $(HIER_CASES)/maps_unknown_cell && mkdir -p $(HIER_CASES)/maps_unknown_cell
	@cp $(HIER_TILE_IR)/VDD.log $(HIER_TILE_IR)/VSS.log $(HIER_TILE_IR)/VDD.voltage.csv $(HIER_CASES)/maps_unknown_cell/
	@sed -f tests/cases/hier_maps_unknown_cell.sed $(HIER_TILE_IR)/VSS.voltage.csv > $(HIER_CASES)/maps_unknown_cell/VSS.voltage.csv
	@if cmp -s $(HIER_TILE_IR)/VSS.voltage.csv $(HIER_CASES)/maps_unknown_cell/VSS.voltage.csv; then echo "FAIL  case maps unknown cell: the sed script changed nothing"; exit 1; fi
	$(call hier_expect_failure,maps unknown cell,$(call ir_maps,$(HIER_CASES)/maps_unknown_cell/out,$(HIER_CASES)/maps_unknown_cell,$(HIER_TOP_IR),$(BUMPS)),^FAIL  ir maps: VSS: 1 cells of the voltage map are not in .*final.def, the first no_such_cell)

# The tile's drop folder beside a layout of its own, as a sign-off run leaves it:
# $(1) case folder, $(2) awk script that edits the flow's DEF into that layout
define hier_analysed_layout
	@rm -rf $(1) && mkdir -p $(1)/ir $(1)/layout
	@for file in $(abspath $(HIER_TILE_IR))/*; do ln -s $$file $(1)/ir/; done
	@awk -f $(2) $(BUILD)/idw_tile/final.def > $(1)/layout/final.def
	@if cmp -s $(BUILD)/idw_tile/final.def $(1)/layout/final.def; then echo "FAIL  case $(notdir $(1)): $(2) changed nothing"; exit 1; fi
endef

hier-case-ir-moved-cell:
	$(call hier_analysed_layout,$(HIER_CASES)/ir_moved,tests/cases/hier_ir_moved_cell.awk)
	$(call hier_expect_failure,ir moved cell,$(call ir_instances,$(HIER_CASES)/ir_moved/out,$(HIER_CASES)/ir_moved/ir,$(HIER_TOP_IR)),^FAIL  ir instances: .*ir_moved/ir was analysed on another layout than .*final.def: line [0-9]+ of .* holds .*PLACED)

# The scripts judge the layouts before any other input, so this case needs
# the tile's drop folder alone
hier-case-ir-blockage-order:
	$(call hier_analysed_layout,$(HIER_CASES)/ir_reordered,tests/cases/hier_ir_blockage_order.awk)
	$(call hier_expect_line,ir blockage order,$(call ir_instances,$(HIER_CASES)/ir_reordered/out,$(HIER_CASES)/ir_reordered/ir,$(HIER_TOP_IR)),^NOTE  ir instances: .*ir_reordered/ir was analysed on .*final.def. the same layout. with its BLOCKAGES section in another order,analysed on another layout)
