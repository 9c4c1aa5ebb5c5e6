# =============================================================================
# signoff.mk
# Whole sign-off at both levels
# =============================================================================

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The engine signs off first, since the top's levels check reads its run.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory det_engine-signoff
	$(MAKE) --no-print-directory det_top-signoff
	$(MAKE) --no-print-directory -k CHECKS_SOURCE=final $(SIGNOFF_CHECKS)
