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
# The steps run as parallel jobs of one make, which keeps going past a
# failed step (-k) and prints each job's output whole (-O).
ci:
	@rm -rf $(CI_PASS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -O -j $(CI_CORES) $(addprefix $(CI_PASS)/,$(CI)) || true; \
	passed=0; failed=0; \
	for step in $(CI); do \
	    if test -f $(CI_PASS)/$$step; then \
	        passed=$$((passed + 1)); \
	        echo "ci: $$step passed at $$(( $$(stat -c %Y $(CI_PASS)/$$step) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "ci: $$step failed"; \
	    fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s on $(CI_CORES) cores"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
