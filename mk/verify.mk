# ------------------------------------------------------------------
# verify.mk
# Own checks beside sign-off: equivalence, scan, X, SLVT
# ------------------------------------------------------------------

VERIFY          := $(BUILD)/verify
VERIFY_THREADS  := 2
SLVT_LIMIT_PCT  := 32
OPENROAD        ?= openroad
YOSYS           ?= yosys

.PHONY: equiv-tile equiv-top scan-flush-tile scan-flush-top xcheck-tile xcheck-top slvt-share verify-cases

# ==================================================================
# Netlists of the layout
# ==================================================================

# $(1) block, $(2) extra LEF files. Sets the shell variable netlist to
# a Verilog netlist of the newest placed or routed DEF of the block.
define layout_netlist
def=$$(ls -t $(addprefix $(BUILD)/$(1)/,final.def route.def cts.def place.def) 2>/dev/null | head -1); \
if [ -z "$$def" ]; then echo "FAIL  $(1): no placed or routed DEF under $(BUILD)/$(1)"; exit 1; fi; \
mkdir -p $(VERIFY)/$(1); \
netlist=$(VERIFY)/$(1)/layout.v; \
NETLIST_DEF=$$def NETLIST_OUT=$$netlist NETLIST_LEFS="$(KIT_LEFS) $(2)" \
  $(OPENROAD) -no_init -no_splash -exit -threads $(VERIFY_THREADS) scripts/scan_flush_netlist.tcl \
  > $(VERIFY)/$(1)/layout.log 2>&1 \
  || { tail -5 $(VERIFY)/$(1)/layout.log; echo "FAIL  $(1): no netlist written from $$def"; exit 1; }; \
echo "netlist of $$def"
endef

# The flow's own final netlist when its stage is the newest, else one from the DEF
define last_netlist
newest=$$(ls -t $(addprefix $(BUILD)/$(1)/,final.v final.def route.def cts.def place.def) 2>/dev/null | head -1); \
if [ -f $(BUILD)/$(1)/final.v ] && [ "$$newest" = $(BUILD)/$(1)/final.v -o "$$newest" = $(BUILD)/$(1)/final.def ]; then \
  netlist=$(BUILD)/$(1)/final.v; \
else \
  $(call layout_netlist,$(1),$(2)); \
fi
endef

# ==================================================================
# Equivalence
# ==================================================================

# $(1) block, $(2) clocks, $(3) black boxes, $(4) extra LEF files, $(5) netlist
# to use instead of the flow's last one
define equiv_check
	@start=$$(date +%s); \
	if [ -n "$(5)" ]; then netlist=$(5); else $(call last_netlist,$(1),$(4)); fi; \
	$(call EQUIV_RUN,$(1),$$netlist,$(VERIFY)/$(1)/equiv,$(2),$(3),$(BUILD)/$(1)/stages,$(SOURCES_$(1))); \
	status=$$?; \
	echo "equiv $(1) took $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

equiv-tile:
	$(call equiv_check,idw_tile,render_clk,,,$(NETLIST))

# Tiles are compared at their pins, as black boxes in both designs
equiv-top:
	$(call equiv_check,biak_idw,render_clk fabric_clk,idw_tile,$(BUILD)/idw_tile/idw_tile.lef,$(NETLIST))

# ==================================================================
# Scan shift flush
# ==================================================================

$(VERIFY)/cells/asap7_cells.v: scripts/scan_flush_cells.tcl
	@mkdir -p $(dir $@)
	CELLS_OUT=$@ CELLS_LIBS="$(SLOW_LIBS)" $(YOSYS) -q -c $< > $(VERIFY)/cells/cells.log 2>&1 \
	  || { tail -5 $(VERIFY)/cells/cells.log; exit 1; }

# $(1) block, $(2) extra LEF files, $(3) netlist to use instead of the layout's,
# $(4) chain list to use instead of the layout's, $(5) shell commands that set
# blocks to the netlists of the hardened blocks, $(6) options for their chains
define scan_flush
	@start=$$(date +%s); \
	work=$(VERIFY)/$(1)/scan; \
	mkdir -p $$work; \
	blocks=""; \
	$(or $(5),true); \
	if [ -n "$(3)" ]; then netlist=$(3); else $(call layout_netlist,$(1),$(2)); fi; \
	$(PYTHON) scripts/scan_flush.py --block $(1) --netlist $$netlist --chains $(or $(4),$(BUILD)/$(1)/scan_chains.txt) \
	  $(6) --out $$work/scan_chains.svh || exit 1; \
	printf '%s\n' $(abspath rtl/common/idw_pkg.sv $(VERIFY)/cells/asap7_cells.v) $$(realpath $$blocks $$netlist) \
	  $(abspath tb/scan/$(1)_scan_tb.sv) > $$work/files.f; \
	$(call GATE_SIM_RUN,$$work/files.f,$(1)_scan_tb,$(abspath $(VERIFY)/$(1)/scan)) > $$work/sim.log 2>&1; \
	status=$$?; \
	grep -m10 'ERROR' $$work/sim.log; \
	if [ $$status -eq 0 ] && grep -q '^PASS  scan flush' $$work/sim.log && ! grep -q '^FAIL' $$work/sim.log; then \
	  grep '^PASS' $$work/sim.log; \
	else \
	  grep '^FAIL' $$work/sim.log || echo "FAIL  scan flush $(1): simulator exit $$status, see $$work/sim.log"; \
	  status=1; \
	fi; \
	echo "scan flush $(1) took $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

scan-flush-tile: $(VERIFY)/cells/asap7_cells.v
	$(call scan_flush,idw_tile,,$(NETLIST),$(CHAIN_LIST),,)

# The tiles run from their own layout netlist, and their chains lead the top's ports
scan-flush-top: $(VERIFY)/cells/asap7_cells.v
	$(call scan_flush,biak_idw,$(BUILD)/idw_tile/idw_tile.lef,$(NETLIST),$(CHAIN_LIST),\
	  if [ -n "$(TILE_NETLIST)" ]; then netlist=$(TILE_NETLIST); else $(call layout_netlist,idw_tile,); fi; blocks=$$netlist,\
	  --macro idw_tile --macro-chains $(BUILD)/idw_tile/scan_chains.txt)

# ==================================================================
# Four-state runs of the RTL
# ==================================================================

# $(1) block, $(2) argument file of a bad case or nothing
define xcheck
	@start=$$(date +%s); \
	work=$(VERIFY)/$(1)/xcheck; \
	mkdir -p $$work; \
	printf '%s\n' $(abspath $(SOURCES_$(1)) tb/models/ICGx1_ASAP7_75t_L.sv tb/xcheck/$(1)_xcheck_tb.sv) > $$work/files.f; \
	$(call RTL_XSIM_RUN,$$work/files.f,$(1)_xcheck_tb,$(2)) > $$work/sim.log 2>&1; \
	status=$$?; \
	grep -m10 'ERROR' $$work/sim.log; \
	if [ $$status -eq 0 ] && grep -q '^PASS  xcheck' $$work/sim.log && ! grep -q '^FAIL' $$work/sim.log; then \
	  grep '^PASS' $$work/sim.log; \
	else \
	  grep '^FAIL' $$work/sim.log || echo "FAIL  xcheck $(1): simulator exit $$status, see $$work/sim.log"; \
	  status=1; \
	fi; \
	echo "xcheck $(1) took $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

xcheck-tile:
	$(call xcheck,idw_tile,$(XCHECK_ARGS))

xcheck-top:
	$(call xcheck,biak_idw,$(XCHECK_ARGS))

# ==================================================================
# SLVT share
# ==================================================================

# BLOCK names the level; LAYOUT may name a DEF or netlist instead of the newest DEF
slvt-share:
	@layout="$(LAYOUT)"; \
	if [ -z "$$layout" ]; then \
	  layout=$$(ls -t $(addprefix $(BUILD)/$(BLOCK)/,final.def route.def cts.def place.def) 2>/dev/null | head -1); \
	fi; \
	$(PYTHON) scripts/slvt_share.py --limit $(SLVT_LIMIT_PCT) --block $(BLOCK) "$${layout:-$(BUILD)/$(BLOCK)/final.def}"

# ==================================================================
# Bad inputs
# ==================================================================

# Each case runs a check on a bad input in a folder of its own and must
# see that check fail with the line named here
CASES := $(VERIFY)/cases

# $(1) case, $(2) command, $(3) expected failure line
define expect_failure
	@output=$$($(2) 2>&1); \
	status=$$?; \
	echo "$$output" | grep -E '^(PASS|FAIL)'; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -Eq '$(3)'; then \
	  echo "PASS  case $(1): refused as expected"; \
	else \
	  echo "FAIL  case $(1): not refused as expected (exit $$status)"; \
	  exit 1; \
	fi
endef

# $(1) case, $(2) command, $(3) expected failure line, $(4) failure line of a
# listed miss: the check fails the bad input, but without the answer that the
# case asks for (README, section 3). It prints MISS and does not stop the run.
define expect_failure_or_miss
	@output=$$($(2) 2>&1); \
	status=$$?; \
	echo "$$output" | grep -E '^(PASS|FAIL)'; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -Eq '$(3)'; then \
	  echo "PASS  case $(1): refused as expected"; \
	elif [ $$status -ne 0 ] && echo "$$output" | grep -Eq '$(4)'; then \
	  echo "MISS  case $(1): the check failed the bad input but ended undecided, not as the case asks (listed miss, README section 3)"; \
	else \
	  echo "FAIL  case $(1): not refused as expected (exit $$status)"; \
	  exit 1; \
	fi
endef

# $(1) case, $(2) sed script, $(3) source netlist, $(4) result
define edited_netlist
	@mkdir -p $(CASES)
	@sed -f $(2) $(3) > $(4)
	@if cmp -s $(3) $(4); then echo "FAIL  case $(1): $(2) changed nothing in $(3)"; exit 1; fi
endef

.PHONY: verify-case-equiv verify-case-equiv-top verify-case-scan verify-case-scan-top
.PHONY: verify-case-slvt verify-case-xcheck verify-case-xcheck-top
verify-cases: verify-case-equiv verify-case-scan verify-case-slvt verify-case-xcheck \
              verify-case-equiv-top verify-case-scan-top verify-case-xcheck-top

# $(1) block, $(2) check target, $(3) extra LEF files, $(4) failure line of
# a listed miss, or nothing. NETLIST may name the source netlist.
define equiv_case
	@mkdir -p $(CASES)
	@if [ -n "$(NETLIST)" ]; then netlist=$(NETLIST); else $(call last_netlist,$(1),$(3)); fi; \
	cp $$netlist $(CASES)/$(1)_equiv_source.v
	$(call edited_netlist,equiv gate swap $(1),tests/cases/verify_equiv_gate_swap.sed,$(CASES)/$(1)_equiv_source.v,$(CASES)/$(1)_gate_swap.v)
	$(if $(4),$(call expect_failure_or_miss,equiv gate swap $(1),$(MAKE) -s $(2) VERIFY=$(CASES) NETLIST=$(CASES)/$(1)_gate_swap.v,^FAIL  equiv $(1): not equivalent,$(4)),$(call expect_failure,equiv gate swap $(1),$(MAKE) -s $(2) VERIFY=$(CASES) NETLIST=$(CASES)/$(1)_gate_swap.v,^FAIL  equiv $(1): not equivalent))
endef

# $(1) block, $(2) check target, $(3) extra LEF files, $(4) sed script, $(5) expected failure
define scan_case
	@mkdir -p $(CASES)
	@if [ -n "$(NETLIST)" ]; then netlist=$(NETLIST); else $(call layout_netlist,$(1),$(3)); fi; \
	cp $$netlist $(CASES)/$(1)_scan_source.v
	$(call edited_netlist,$(basename $(notdir $(4))),$(4),$(CASES)/$(1)_scan_source.v,$(CASES)/$(1)_$(basename $(notdir $(4))).v)
	$(call expect_failure,$(basename $(notdir $(4))) $(1),$(MAKE) -s $(2) VERIFY=$(CASES) NETLIST=$(CASES)/$(1)_$(basename $(notdir $(4))).v,$(5))
endef

verify-case-equiv:
	$(call equiv_case,idw_tile,equiv-tile,)

# The checker's search on the top's swapped netlist ends either way from run
# to run (README, section 3): its undecided end is a listed miss
verify-case-equiv-top:
	$(call equiv_case,biak_idw,equiv-top,$(BUILD)/idw_tile/idw_tile.lef,^FAIL  equiv biak_idw: no answer within the budget)

SCAN_BROKEN  := tests/cases/verify_scan_broken_chain.sed
SCAN_PLAIN   := tests/cases/verify_scan_plain_flop.sed

verify-case-scan: $(VERIFY)/cells/asap7_cells.v
	$(call scan_case,idw_tile,scan-flush-tile,,$(SCAN_BROKEN),^FAIL  scan flush idw_tile: [1-9][0-9]* wrong bits)
	$(call scan_case,idw_tile,scan-flush-tile,,$(SCAN_PLAIN),^FAIL  scan flush idw_tile: 1 flops or latches have no scan input)

verify-case-scan-top: $(VERIFY)/cells/asap7_cells.v
	$(call scan_case,biak_idw,scan-flush-top,$(BUILD)/idw_tile/idw_tile.lef,$(SCAN_BROKEN),^FAIL  scan flush biak_idw: [1-9][0-9]* wrong bits)

verify-case-slvt:
	$(call expect_failure,slvt over limit,$(MAKE) -s slvt-share BLOCK=verify_slvt_over LAYOUT=tests/cases/verify_slvt_over.def,^FAIL  slvt share verify_slvt_over: [0-9]+ SLVT of)

verify-case-xcheck:
	$(call expect_failure,xcheck reset unknown,$(MAKE) -s xcheck-tile VERIFY=$(CASES) XCHECK_ARGS=tests/cases/verify_xcheck_reset_x.f,^FAIL  xcheck idw_tile: .*unknown: qd_ready)

verify-case-xcheck-top:
	$(call expect_failure,xcheck top reset unknown,$(MAKE) -s xcheck-top VERIFY=$(CASES) XCHECK_ARGS=tests/cases/verify_xcheck_top_reset_x.f,^FAIL  xcheck biak_idw: .*unknown: px_ready)
