# ------------------------------------------------------------------
# flow.mk
# Synthesis and layout command lines
# ------------------------------------------------------------------

# Thread count is pinned, so runs share the machine predictably
FLOW_THREADS  := 4

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)

LAYOUT_RUN     = $(PNR_TOOL) -exit
LAYOUT_HOOKS  := tools/hooks
LAYOUT_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)
