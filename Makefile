# =============================================================================
# Makefile
# Rinkite-DET implementation flow
# =============================================================================

.DEFAULT_GOAL := all

# Each level adds its results to ALL and its CI targets to CI.
ALL :=
CI  :=

include $(sort $(wildcard flow/*.mk))

.PHONY: all ci
all: $(ALL)
ci: $(CI)
