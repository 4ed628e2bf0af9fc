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

FLAT_CASE_CORNER := --corner SS $(SLOW_LIBS)
FLAT_CASE_MODE   := --mode func constraints/biak_idw_func.sdc
FLAT_CASE_SPEF    = $(firstword $(wildcard $(BUILD)/signoff/idw_tile/parasitics/SS.spef) $(BUILD)/idw_tile/final.spef)

.PHONY: hier-case-flat-missing hier-case-flat-no-nets hier-case-flat-fast-clock
.PHONY: hier-case-ir-missing hier-case-ir-hot-cell hier-case-ir-unpowered

hier-cases: hier-case-flat-missing hier-case-flat-no-nets hier-case-flat-fast-clock \
            hier-case-ir-missing hier-case-ir-hot-cell hier-case-ir-unpowered

hier-case-flat-missing:
	@mkdir -p $(HIER_CASES)
	@rm -f $(HIER_CASES)/missing.spef
	$(call hier_expect_failure,flat missing spef,$(call flat_timing,$(HIER_CASES)/flat_missing,$(FLAT_CASE_CORNER),$(FLAT_CASE_MODE),--block-spef $(HIER_CASES)/missing.spef),^FAIL  flat timing: block parasitics missing)

hier-case-flat-no-nets:
	@mkdir -p $(HIER_CASES)
	@awk -f tests/cases/hier_flat_no_nets.awk $(FLAT_CASE_SPEF) > $(HIER_CASES)/no_nets.spef
	$(call hier_expect_failure,flat no nets,$(call flat_timing,$(HIER_CASES)/flat_no_nets,$(FLAT_CASE_CORNER),$(FLAT_CASE_MODE),--block-spef $(HIER_CASES)/no_nets.spef),^FAIL  flat timing func SS: [0-9]+ unannotated)

hier-case-flat-fast-clock:
	@mkdir -p $(HIER_CASES)
	@sed -f tests/cases/hier_flat_fast_clock.sed constraints/biak_idw_func.sdc > $(HIER_CASES)/fast_clock.sdc
	@if cmp -s constraints/biak_idw_func.sdc $(HIER_CASES)/fast_clock.sdc; then echo "FAIL  case flat fast clock: the sed script changed nothing"; exit 1; fi
	$(call hier_expect_failure,flat fast clock,$(call flat_timing,$(HIER_CASES)/flat_fast_clock,$(FLAT_CASE_CORNER),--mode func $(HIER_CASES)/fast_clock.sdc,),^FAIL  flat timing func SS: setup WNS -)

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
