# ------------------------------------------------------------------
# equiv.mk
# Equivalence command line of a block
# ------------------------------------------------------------------

EQUIV_THREADS  := 2
EQUIV_BUDGET   := 1800
EQUIV_VERSION  := $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -1)

# $(1) top, $(2) netlist, $(3) work folder, $(4) clocks, $(5) black boxes,
# $(6) synthesis stages as hints, $(7) RTL sources. The reference is
# written from the RTL with scan_out removed, and scan is held off.
EQUIV_RUN = tools/equiv/prove.sh --top $(1) --netlist $(2) --work $(3) \
              $(addprefix --clock ,$(4)) $(addprefix --blackbox ,$(5)) --hints $(6) \
              $(addprefix --lib ,$(SLOW_LIBS)) --budget $(EQUIV_BUDGET) --threads $(EQUIV_THREADS) \
              -- $(7)

# $(1) mutant, $(2) top, $(3) work folder, $(4) clocks, $(5) resets, held low
# at the start, $(6) black boxes, $(7) RTL=MUTATED, $(8) RTL sources. Asks
# for the same outputs from reset for every input sequence.
EQUIV_MUTANT_BUDGET := 2400

EQUIV_MUTANT = tools/equiv/mutant.sh --name $(1) --top $(2) --work $(3) \
                 $(addprefix --clock ,$(4)) $(addprefix --reset ,$(5)) $(addprefix --blackbox ,$(6)) \
                 --swap $(7) $(addprefix --lib ,$(SLOW_LIBS)) --budget $(EQUIV_MUTANT_BUDGET) \
                 --threads $(EQUIV_THREADS) -- $(8)

# Simulator lines of the same checks
-include tools/xcheck.mk
