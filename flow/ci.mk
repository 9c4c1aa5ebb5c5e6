# =============================================================================
# ci.mk
# Checks run on every landing
# =============================================================================

CI_DIR   := $(BUILD)/ci
CI_PASS  := $(CI_DIR)/pass
CI_CORES := $(shell nproc)

# The steps run side by side. The top's function run gets every core, since
# its mutant runs come last and alone. The engine's function run and the
# top's early run get a third each, so that the single-threaded synthesis
# and mutant preparation on the longest paths keep a core of their own.
CI_SHARE := $(shell echo $$(( $(CI_CORES) / 3 > 2 ? $(CI_CORES) / 3 : 2 )))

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
	$(SIGNOFF) run signoff/det_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_DIR)/det_top.function

ci-function-engine:
	$(SIGNOFF) run signoff/det_engine.toml --only lock,design,bench,coverage,mutants -j $(CI_SHARE) --out $(CI_DIR)/det_engine.function

# -----------------------------------------------------------------------------
# Constraints of the top on its synthesized netlist
# -----------------------------------------------------------------------------
.PHONY: ci-top-early
ci-top-early: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/det_top.toml --early $(TOP_NETLIST) -j $(CI_SHARE) --out $(CI_DIR)/det_top.early

# The engine's CI target runs its flow through global placement, the
# floorplan check and the early sign-off run on that database.
CI := ci-model ci-function-top ci-function-engine $(CI) ci-top-early

# -----------------------------------------------------------------------------
# Pass markers
# -----------------------------------------------------------------------------
# One make runs every step, so the kit and each netlist are made once and
# shared. A marker is written only when its step passes, and the ci target
# counts them.
$(addprefix $(CI_PASS)/,$(CI)): $(CI_PASS)/%: %
	@mkdir -p $(@D)
	@touch $@
