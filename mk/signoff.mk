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

# ==================================================================
# Kept whole runs
# ==================================================================

# scripts/signoff_kept.sh on reports written here: one that still holds,
# then one whose input has changed and one whose verdict is not a pass,
# each of which must be refused
KEPT_CASES := $(BUILD)/kept_cases

.PHONY: signoff-kept-cases
signoff-kept-cases:
	@rm -rf $(KEPT_CASES) && mkdir -p $(KEPT_CASES)/good $(KEPT_CASES)/changed $(KEPT_CASES)/failed
	@cp scripts/signoff_kept.sh $(KEPT_CASES)/input.txt
	@digest=$$(sha256sum $(KEPT_CASES)/input.txt | cut -d' ' -f1); \
	printf '{"name": "case", "verdict": "PASS", "release": false, "not_run": [], "inputs": {"%s": "%s"}}\n' \
	  $(KEPT_CASES)/input.txt $$digest > $(KEPT_CASES)/good/report.json; \
	printf '{"name": "case", "verdict": "PASS", "release": false, "not_run": [], "inputs": {"%s": "%s"}}\n' \
	  $(KEPT_CASES)/input.txt $$(echo x$$digest | sha256sum | cut -d' ' -f1) > $(KEPT_CASES)/changed/report.json; \
	printf '{"name": "case", "verdict": "FAIL", "release": false, "not_run": [], "inputs": {"%s": "%s"}}\n' \
	  $(KEPT_CASES)/input.txt $$digest > $(KEPT_CASES)/failed/report.json
	@scripts/signoff_kept.sh case $(KEPT_CASES)/good
	@for bad in changed failed; do \
	  if scripts/signoff_kept.sh case $(KEPT_CASES)/$$bad; then \
	    echo "FAIL  case kept run $$bad: not refused"; exit 1; \
	  fi; \
	  echo "PASS  case kept run $$bad: refused as expected"; \
	done
