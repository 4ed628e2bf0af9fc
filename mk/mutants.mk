# ------------------------------------------------------------------
# mutants.mk
# Surviving mutants of the top checked against the RTL
# ------------------------------------------------------------------

MUTANTS := $(BUILD)/mutants

.PHONY: equiv-mutants equiv-mutant-13 equiv-mutant-13-free-clocks equiv-mutant-26 mutants-cases mutants-case-row5

# Each survivor is proved at the smallest level that holds it. Mutant 26
# lies in tile 2 alone, and a tile that equals the RTL from reset for every
# input sequence leaves the top equal too, so the tile is proved with free
# inputs. Mutant 13 lies in the top, whose tiles are then black boxes
# compared at their pins. Its two clocks are paced from one, because the
# mutant leans on the fabric clock running while the render domain is in
# reset, so the question is asked for the clocks of the specification and
# not for a fabric clock that stops.
MUTANT_PACED := tests/cases/mutant_paced_clocks.sv

# $(1) mutant, $(2) top, $(3) sources, $(4) clocks, $(5) resets, $(6) black boxes,
# $(7) source it edits, $(8) suffix of the run's folder
define mutant_check
	@mkdir -p $(MUTANTS)/$(1)$(8)
	@sed -f tests/cases/mutant_$(1).sed $(7) > $(MUTANTS)/$(1)$(8)/$(notdir $(7))
	@$(call EQUIV_MUTANT,$(1)$(8),$(2),$(MUTANTS)/$(1)$(8)/equiv,$(4),$(5),$(6),$(7)=$(MUTANTS)/$(1)$(8)/$(notdir $(7)),$(3))
endef

equiv-mutants: equiv-mutant-13 equiv-mutant-26

equiv-mutant-13:
	$(call mutant_check,13,biak_idw_paced,$(SOURCES_biak_idw) $(MUTANT_PACED),clk,render_rst_n fabric_rst_n,idw_tile,rtl/top/idw_config_render.sv)

# The same question with both clocks free, a fabric clock that stops included
equiv-mutant-13-free-clocks:
	$(call mutant_check,13,biak_idw,$(SOURCES_biak_idw),render_clk fabric_clk,render_rst_n fabric_rst_n,idw_tile,rtl/top/idw_config_render.sv,_free)

equiv-mutant-26:
	$(call mutant_check,26,idw_tile,$(SOURCES_idw_tile),render_clk,rst_sync_n,,rtl/tile/idw_tile_return.sv)

# ==================================================================
# Bad input
# ==================================================================

# Row 5 meets write-back slot 5 in the sixth quad after a reset, so the same
# fault on that pair changes a linked pixel's record
mutants-cases: mutants-case-row5

mutants-case-row5:
	$(call expect_failure,mutant row 5 slot 5,$(MAKE) -s --no-print-directory mutant-check-row5,^FAIL  equiv mutant 26_row5: not equivalent)

.PHONY: mutant-check-row5
mutant-check-row5:
	$(call mutant_check,26_row5,idw_tile,$(SOURCES_idw_tile),render_clk,rst_sync_n,,rtl/tile/idw_tile_return.sv)
