# =============================================================================
# ci.mk
# Checks run on every landing
# =============================================================================

CI_DIR     := $(BUILD)/ci
CI_THREADS := 8

# -----------------------------------------------------------------------------
# Reference model
# -----------------------------------------------------------------------------
.PHONY: ci-model
ci-model:
	$(PYTHON) -m pytest -q model

# -----------------------------------------------------------------------------
# Function: lock, design, testbench, coverage and mutants at both levels
# -----------------------------------------------------------------------------
# Coverage joined at the RTL freeze.
.PHONY: ci-function-top ci-function-engine
ci-function-top:
	$(SIGNOFF) run signoff/det_top.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_DIR)/det_top.function

ci-function-engine:
	$(SIGNOFF) run signoff/det_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_DIR)/det_engine.function

# -----------------------------------------------------------------------------
# Constraints of the top on its synthesized netlist
# -----------------------------------------------------------------------------
.PHONY: ci-top-early
ci-top-early: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/det_top.toml --early $(TOP_NETLIST) --out $(CI_DIR)/det_top.early

# The engine's CI target runs its flow through global placement, the
# floorplan check and the early sign-off run on that database.
CI := ci-model ci-function-top ci-function-engine $(CI) ci-top-early
