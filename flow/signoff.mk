# =============================================================================
# signoff.mk
# Whole sign-off at both levels
# =============================================================================

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The engine's sign-off runs beside the top's layout, and ends before the
# top's sign-off starts, since the top's levels check reads its run. The own
# checks read both sign-off runs' netlists and parasitics, so they come last.
# SIGNOFF_ARGS=--record writes each level's figures to runs/signoff.csv,
# where the record check of later runs compares them.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory -j2 det_engine-signoff det_top-gds
	$(MAKE) --no-print-directory det_top-signoff
	$(MAKE) --no-print-directory -j3 -k CHECKS_SOURCE=final $(SIGNOFF_CHECKS)
