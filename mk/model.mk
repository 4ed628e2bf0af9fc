# ------------------------------------------------------------------
# model.mk
# Murphi checks of the lane ordering protocol
# ------------------------------------------------------------------

MODEL_BUILD    := $(BUILD)/model
MODEL_THREADS  := 2
MODEL_LIMIT_S  := 300
MODEL_CC       := cc -std=gnu11 -O2 -mcx16
RUMUR          ?= rumur

MODEL_PASS     := cache_port tile_pipeline
MODEL_FAULTS   := tile_pipeline_rule4 tile_pipeline_rule4_hang cache_port_release

# ------------------------------------------------------------------
# Fault variants
# ------------------------------------------------------------------

# Each variant rewrites constants of a passing model, and its run must
# end with the error named here. A variant that passes means the
# property it aims at checks nothing.
tile_pipeline_rule4.source       := tile_pipeline
tile_pipeline_rule4.set          := RULE4=false
tile_pipeline_rule4.expect       := invariant "a link names the youngest older entry of its address" failed

tile_pipeline_rule4_hang.source  := tile_pipeline
tile_pipeline_rule4_hang.set     := RULE4=false CHECK_LINKS=false
tile_pipeline_rule4_hang.expect  := no write accepted within the progress bound

cache_port_release.source        := cache_port
cache_port_release.set           := LIVE_TO_ACCEPT=false
cache_port_release.expect        := invariant "one reader per address" failed

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: model model-pass model-faults

# One checker at a time, so a parallel make keeps to two threads
.NOTPARALLEL: model model-pass model-faults
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: model-pass model-faults

model-pass: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass)

model-faults: $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.fault)

# ------------------------------------------------------------------
# Sources, verifiers and runs
# ------------------------------------------------------------------

$(MODEL_BUILD)/%.m: model/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(foreach v,$(MODEL_FAULTS),$(eval $(MODEL_BUILD)/$(v).m: model/$($(v).source).m mk/model.mk))
$(MODEL_FAULTS:%=$(MODEL_BUILD)/%.m):
	@mkdir -p $(MODEL_BUILD)
	sed -E $(foreach s,$($(notdir $(basename $@)).set),-e 's/^( *$(word 1,$(subst =, ,$(s))) *: ).*;/\1$(word 2,$(subst =, ,$(s)));/') $< > $@
	@$(foreach s,$($(notdir $(basename $@)).set),grep -Eq '^ *$(word 1,$(subst =, ,$(s))) *: $(word 2,$(subst =, ,$(s)));' $@ || { echo "constant $(s) not found"; rm -f $@; exit 1; };)

# Fault runs keep scalarsets apart, so their traces read as written
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) $(if $(filter $*,$(MODEL_FAULTS)),--symmetry-reduction off) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Runs leave no stamp, so every call checks again
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@echo "model $*: checking"
	@status=0; timeout $(MODEL_LIMIT_S) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: over $(MODEL_LIMIT_S) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A3 "error trace for" $(MODEL_BUILD)/$*.log; echo "model $*: FAIL"; exit 1; fi; \
	echo "model $*: PASS"

$(MODEL_BUILD)/%.fault: $(MODEL_BUILD)/%.bin
	@echo "model $*: expecting a counterexample"
	@status=0; timeout $(MODEL_LIMIT_S) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: over $(MODEL_LIMIT_S) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -qF '$($*.expect)' $(MODEL_BUILD)/$*.log; then \
	  echo 'model $*: FAIL, expected: $($*.expect)'; exit 1; fi; \
	echo 'model $*: found as expected: $($*.expect)'
