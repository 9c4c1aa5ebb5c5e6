# =============================================================================
# common.mk
# Shared flow settings, kit copy and content stamps
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad
SIGNOFF  ?= signoff

# build/ may be a link into a cache that a fresh machine does not have yet.
BUILD := build
BUILD_READY := $(shell mkdir -p "$$(readlink -m $(BUILD))" && echo yes)
ifneq ($(BUILD_READY),yes)
$(error cannot create $(BUILD))
endif

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the settings or
# the names or contents of the inputs change, so a stage that depends on FILE
# reruns on content and never on dates. The rule that calls it depends on
# FORCE.
define stamp
	@mkdir -p $(dir $1)
	@{ echo '$3'; sha256sum $2; } | sha256sum > $1.next
	@if cmp -s $1.next $1; then rm -f $1.next; else mv -f $1.next $1; echo "stamp: $1 renewed"; fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
FLOW_HOME  ?= /opt/orfs/flow
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT_DIR    := $(BUILD)/kit/asap7
KIT_HASH   := $(BUILD)/kit/kit.hash
KIT_DONE   := $(BUILD)/kit/kit.done

ifeq ($(wildcard $(KIT_SOURCE)/config.mk),)
$(error FLOW_HOME does not hold the ASAP7 platform)
endif

$(KIT_HASH): FORCE
	$(call stamp,$@,flow/kit_setup.sh $(shell find $(KIT_SOURCE) -type f | sort))

$(KIT_DONE): $(KIT_HASH)
	flow/kit_setup.sh $(KIT_DIR)
	touch $@

.PHONY: kit
kit: $(KIT_DONE)

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------
# Every OpenROAD stage runs from the project's root with a pinned thread
# count, so its results repeat exactly.
# $(call openroad,ENVIRONMENT,THREADS,SCRIPT,LOG)
define openroad
	@mkdir -p $(dir $4)
	env $1 $(OPENROAD) -no_init -no_splash -exit -threads $2 $3 2>&1 | tee $4
endef
