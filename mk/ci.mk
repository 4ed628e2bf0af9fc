# ------------------------------------------------------------------
# ci.mk
# Checks of every landing
# ------------------------------------------------------------------

.PHONY: ci

# Function checks, both layouts through routing, and the project's own checks
ci:
	bash scripts/ci.sh
