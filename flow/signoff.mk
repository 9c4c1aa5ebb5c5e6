# =============================================================================
# signoff.mk
# Whole sign-off at both levels
# =============================================================================

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The engine signs off first, since the top's levels check reads its run.
# SIGNOFF_ARGS=--record writes each level's figures to runs/signoff.csv,
# where the record check of later runs compares them.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory det_engine-signoff
	$(MAKE) --no-print-directory det_top-signoff
	$(MAKE) --no-print-directory -k CHECKS_SOURCE=final $(SIGNOFF_CHECKS)
