# ------------------------------------------------------------------
# signoff.mk
# Whole rebuild and sign-off of both levels
# ------------------------------------------------------------------

.PHONY: signoff

# Every step runs, so one miss does not hide the next; the list of misses ends the log
signoff:
	bash scripts/signoff_all.sh
