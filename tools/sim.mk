# ------------------------------------------------------------------
# sim.mk
# Four-state simulator command lines
# ------------------------------------------------------------------

SIM_THREADS  := 2

# $(1) file list, $(2) top, $(3) seed, $(4) plusargs
SIM_RUN       = $(SIM_TOOL) sim --threads 1 --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) $(4)
SIM_VERSION  := $(shell $(SIM_TOOL) --version 2>/dev/null | head -1)
