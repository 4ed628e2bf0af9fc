# ------------------------------------------------------------------
# xcheck.mk
# Four-state simulator command lines of the own checks
# ------------------------------------------------------------------

XCHECK_THREADS := 2

# Netlist runs start from X with zero-delay cell models.
# $(1) file list, $(2) top, $(3) include folder
GATE_SIM_RUN  = $(SIM_TOOL) sim --threads 1 --build-threads $(XCHECK_THREADS) --timescale 1ns/1ps \
                  -nospecify +incdir+$(3) -f $(1) --top $(2) --seed 1

# RTL runs in four states. $(1) file list, $(2) top, $(3) argument file or nothing
RTL_XSIM_RUN  = $(SIM_TOOL) sim --threads 1 --build-threads $(XCHECK_THREADS) \
                  -f $(1) $(if $(3),-f $(3)) --top $(2) --seed 1
