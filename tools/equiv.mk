# ------------------------------------------------------------------
# equiv.mk
# Equivalence of a block's netlist with its RTL
# ------------------------------------------------------------------

# The checker refuses paths through the build link, so it runs in the real folder
EQUIV_ROOT   = $(realpath $(BUILD))
EQUIV_BUDGET := 1800

# Job file of one block: the reference from the RTL, the netlist, the
# synthesis stages as hints, registers compared free
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['render_clk']
hints: ['in/stages']
budget_wall_s: $(EQUIV_BUDGET)
threads: $(FLOW_THREADS)
endef

space := $(subst ,, )
comma := ,

define equiv_block
$(EQUIV_ROOT)/$(1)/equiv/in:
	@mkdir -p $$@

.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/synth.v | $(EQUIV_ROOT)/$(1)/equiv/in
	@echo "equiv $(1)"
	@rm -rf $$(EQUIV_ROOT)/$(1)/equiv/in/* $$(EQUIV_ROOT)/$(1)/equiv/*.log
	@$(SYNTH_TOOL) ref --top $(1) $$(addprefix --lib ,$$(SLOW_LIBS)) --threads $$(FLOW_THREADS) \
	  -o $$(EQUIV_ROOT)/$(1)/equiv/in/ref.v --findings $$(EQUIV_ROOT)/$(1)/equiv/in/findings.txt \
	  $$(SOURCES_$(1)) > $$(EQUIV_ROOT)/$(1)/equiv/ref.log 2>&1
	@cp $$(EQUIV_ROOT)/$(1)/synth.v $$(EQUIV_ROOT)/$(1)/equiv/in/
	@cp -r $$(EQUIV_ROOT)/$(1)/stages $$(EQUIV_ROOT)/$(1)/equiv/in/
	$$(shell mkdir -p $$(EQUIV_ROOT)/$(1)/equiv)$$(file > $$(EQUIV_ROOT)/$(1)/equiv/job.yaml,$$(call equiv_job,$(1)))
	@cd $$(EQUIV_ROOT)/$(1)/equiv && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { grep Verdict equiv.log; exit 1; }
	@grep -o "Verdict: [A-Z]*" $$(EQUIV_ROOT)/$(1)/equiv/equiv.log
endef

$(foreach block,idw_tile biak_idw,$(eval $(call equiv_block,$(block))))

.PHONY: equiv equiv-tile
equiv:      equiv-$(BLOCK)
equiv-tile: equiv-idw_tile
