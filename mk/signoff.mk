# ------------------------------------------------------------------
# signoff.mk
# Whole rebuild and sign-off of both levels
# ------------------------------------------------------------------

.PHONY: signoff

# Every step runs, so one miss does not hide the next; the list of misses ends the log
signoff:
	bash scripts/signoff_all.sh

# ==================================================================
# Final timing
# ==================================================================

# Slack by mode and corner and the worst paths of both levels, from the
# sign-off runs that make signoff left, for the final timing record
.PHONY: timing-tables
timing-tables:
	@mkdir -p $(BUILD)/hier
	@$(PYTHON) scripts/timing_tables.py --level idw_tile=$(BUILD)/signoff/idw_tile \
	  --level biak_idw=$(BUILD)/signoff/biak_idw --out $(BUILD)/hier/timing_tables.rst
