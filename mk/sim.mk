# ------------------------------------------------------------------
# sim.mk
# Testbench builds and runs of both levels
# ------------------------------------------------------------------

VERILATOR        ?= verilator
BENCH_THREADS    := 2
BENCH_PERIOD_NS  := 0.714
BENCH_SEED       ?= 1

# Two-state builds as sign-off runs them, with the build pinned to two threads
VERILATOR_FLAGS  := --binary --timing -Wno-fatal -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS)

# ==================================================================
# Sources
# ==================================================================

SIM_COMMON_RTL   := rtl/common/idw_pkg.sv $(filter-out %/idw_pkg.sv,$(wildcard rtl/common/*.sv))
SIM_TILE_RTL     := $(SIM_COMMON_RTL) $(wildcard rtl/tile/*.sv)
SIM_TOP_RTL      := $(SIM_TILE_RTL) $(wildcard rtl/top/*.sv)
SIM_MODELS       := tb/models/ICGx1_ASAP7_75t_L.sv

TILE_TB_FILES    := $(SIM_TILE_RTL) $(SIM_MODELS) tb/idw_ref_pkg.sv tb/idw_tile_tb.sv
TOP_TB_FILES     := $(SIM_TOP_RTL) $(SIM_MODELS) tb/idw_ref_pkg.sv $(wildcard tb/top_*.sv) tb/biak_idw_tb.sv

TILE_RUNS        := workload latency repeat_links repeat_sweep stalled_write random_traffic \
                    reset_render drops merge_rules
TOP_RUNS         := workload latency conflicts repeats random_traffic reset_render reset_fabric \
                    enable_pitch drops registers

TILE_TB_BUILD    := $(BUILD)/tile_tb
TOP_TB_BUILD     := $(BUILD)/top_tb

# ==================================================================
# Runs
# ==================================================================

# $(1) binary or command, $(2) log folder, $(3) run names. Simulator
# reports start with "- ", so the verdict is the last line without it.
define bench_runs
	@mkdir -p $(2)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(3); do \
	  $(1) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(2)/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(2)/$$run.log | tail -1); \
	  figures=$$(grep '^FIGURE' $(2)/$$run.log | cut -d' ' -f2- | paste -sd' ' -); \
	  printf '%-16s %-12s %s\n' $$run "$$verdict" "$$figures"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	echo "runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$failed
endef

.PHONY: sim sim-tile sim-top sim-tile-4state

sim: sim-tile sim-top

# ==================================================================
# Tile bench
# ==================================================================

$(TILE_TB_BUILD)/obj/Vidw_tile_tb: $(TILE_TB_FILES) mk/sim.mk
	@mkdir -p $(TILE_TB_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top idw_tile_tb -Mdir $(TILE_TB_BUILD)/obj $(TILE_TB_FILES) \
	  > $(TILE_TB_BUILD)/build.log 2>&1 || { tail -20 $(TILE_TB_BUILD)/build.log; exit 1; }

sim-tile: $(TILE_TB_BUILD)/obj/Vidw_tile_tb
	$(call bench_runs,$<,$(TILE_TB_BUILD)/runs,$(TILE_RUNS))

# The same runs in four states, so an unknown value shows as X
$(TILE_TB_BUILD)/files.f: $(TILE_TB_FILES) mk/sim.mk
	@mkdir -p $(TILE_TB_BUILD)
	printf '%s\n' $(abspath $(TILE_TB_FILES)) > $@

sim-tile-4state: $(TILE_TB_BUILD)/files.f
	$(call bench_runs,$(call SIM_RUN,$<,idw_tile_tb,$(BENCH_SEED)),$(TILE_TB_BUILD)/runs_4state,$(TILE_RUNS))

# ==================================================================
# Top bench
# ==================================================================

$(TOP_TB_BUILD)/obj/Vbiak_idw_tb: $(TOP_TB_FILES) mk/sim.mk
	@mkdir -p $(TOP_TB_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top biak_idw_tb -Mdir $(TOP_TB_BUILD)/obj $(TOP_TB_FILES) \
	  > $(TOP_TB_BUILD)/build.log 2>&1 || { tail -20 $(TOP_TB_BUILD)/build.log; exit 1; }

sim-top: $(TOP_TB_BUILD)/obj/Vbiak_idw_tb
	$(call bench_runs,$<,$(TOP_TB_BUILD)/runs,$(TOP_RUNS))
