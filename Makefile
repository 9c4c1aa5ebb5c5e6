# =============================================================================
# Makefile
# Rinkite-DET implementation flow
# =============================================================================

.DEFAULT_GOAL := all

# Each level adds its results to ALL and its CI targets to CI.
ALL :=
CI  :=

# Shared settings first and the CI list last, since both read the levels.
include flow/common.mk
include $(filter-out flow/common.mk flow/ci.mk,$(sort $(wildcard flow/*.mk)))
include flow/ci.mk

.PHONY: all ci
all: $(ALL)

# Every CI step runs, even after a failure, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI); do \
	    echo "ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: $$step failed"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
