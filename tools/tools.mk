# ------------------------------------------------------------------
# tools.mk
# Tool names and commands used by the make flow
# ------------------------------------------------------------------

# Tools
SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

# Pieces of each area
-include tools/sim.mk
-include tools/flow.mk
-include tools/equiv.mk
