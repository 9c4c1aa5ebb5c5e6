# =============================================================================
# checks.mk
# Scan shift, four-state, flat timing and hold buffer checks
# =============================================================================

# This file is read ahead of common.mk, so targets name their paths in full.
# CHECKS_SOURCE picks the databases: final (routed, with the sign-off run's
# netlists and parasitics) or placed (estimated parasitics, ideal clocks).
CHECKS_DIR     := build/checks
CHECKS_SOURCE  ?= final
CHECKS_THREADS := 2

ifeq ($(CHECKS_SOURCE),final)
CHECKS_ENGINE_DB := build/det_engine/6_final.odb
CHECKS_TOP_DB    := build/det_top/6_final.odb
else ifeq ($(CHECKS_SOURCE),placed)
CHECKS_ENGINE_DB := build/det_engine/4_placed.odb
CHECKS_TOP_DB    := build/det_top/4_placed.odb
else
$(error CHECKS_SOURCE is $(CHECKS_SOURCE), not final or placed)
endif

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# The engine's run writes the netlist and chain table that the top's run
# instantiates four times.
CHECKS_SCAN        := $(CHECKS_DIR)/scan/$(CHECKS_SOURCE)
CHECKS_SCAN_INPUTS := scripts/scan_shift.sh scripts/scan_shift.tcl scripts/scan_shift.sv

# Each level's chains are held to the plan that its stitching wrote.
CHECKS_ENGINE_PLAN := build/det_engine/reports/scan_plan.stil
CHECKS_TOP_PLAN    := build/det_top/reports/scan_plan.stil

$(CHECKS_DIR)/stamps/scan_engine_$(CHECKS_SOURCE).hash: FORCE | build/kit/kit.done
	$(call stamp,$@,$(CHECKS_SCAN_INPUTS) $(wildcard macros/*.v) $(CHECKS_ENGINE_DB) $(CHECKS_ENGINE_PLAN) $(KIT_HASH))

$(CHECKS_SCAN)/det_engine/shift.pass: $(CHECKS_DIR)/stamps/scan_engine_$(CHECKS_SOURCE).hash
	@rm -f $@
	KIT_DIR=$(KIT_DIR) SCAN_THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh $(CHECKS_ENGINE_DB) $(CHECKS_ENGINE_PLAN) $(@D)
	touch $@

$(CHECKS_DIR)/stamps/scan_top_$(CHECKS_SOURCE).hash: $(CHECKS_SCAN)/det_engine/shift.pass FORCE | build/kit/kit.done
	$(call stamp,$@,$(CHECKS_SCAN_INPUTS) $(wildcard macros/*.v) $(CHECKS_TOP_DB) $(CHECKS_TOP_PLAN) $(CHECKS_ENGINE_PLAN) $(CHECKS_SCAN)/det_engine/netlist.v $(KIT_HASH))

$(CHECKS_SCAN)/det_top/shift.pass: $(CHECKS_DIR)/stamps/scan_top_$(CHECKS_SOURCE).hash
	@rm -f $@
	KIT_DIR=$(KIT_DIR) SCAN_THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh $(CHECKS_TOP_DB) $(CHECKS_TOP_PLAN) $(@D) $(CHECKS_SCAN)/det_engine $(CHECKS_ENGINE_PLAN)
	touch $@

# -----------------------------------------------------------------------------
# Four-state simulation
# -----------------------------------------------------------------------------
CHECKS_XCHECK_CASE := tests/cases/quarters

$(CHECKS_DIR)/stamps/xcheck.hash: FORCE
	$(call stamp,$@,scripts/xcheck.sh scripts/xcheck.sv designs/det_top.json $(TOP_RTL) $(wildcard macros/*.v) $(wildcard $(CHECKS_XCHECK_CASE)/*.hex))

$(CHECKS_DIR)/xcheck/xcheck.pass: $(CHECKS_DIR)/stamps/xcheck.hash
	@rm -f $@
	scripts/xcheck.sh $(@D) $(CHECKS_XCHECK_CASE)
	touch $@

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Final: the sign-off runs' netlists and extracted parasitics of both levels.
# Placed: each level's netlist and placement estimate, one SPEF for both
# corners.
CHECKS_FLAT := $(CHECKS_DIR)/flat/$(CHECKS_SOURCE)

ifeq ($(CHECKS_SOURCE),final)
flat_netlist = build/signoff/$1/layout/final.v
flat_spef    = build/signoff/$1/parasitics/$(if $(filter slow,$2),SS,FF).spef
else
flat_netlist = $(CHECKS_FLAT)/$1.v
flat_spef    = $(CHECKS_FLAT)/$1.spef

# $(call flat_estimate,LEVEL,DATABASE)
define flat_estimate
$(CHECKS_DIR)/stamps/flat_$1.hash: FORCE | build/kit/kit.done
	$$(call stamp,$$@,scripts/flat_timing.tcl $2 $$(KIT_HASH))

$(CHECKS_FLAT)/$1.v $(CHECKS_FLAT)/$1.spef &: $(CHECKS_DIR)/stamps/flat_$1.hash
	$$(call openroad,FLAT_STEP=estimate KIT_DIR=$$(KIT_DIR) FLAT_DB=$2 FLAT_NETLIST=$(CHECKS_FLAT)/$1.v FLAT_SPEF=$(CHECKS_FLAT)/$1.spef,1,scripts/flat_timing.tcl,$(CHECKS_FLAT)/$1.log)
endef

$(eval $(call flat_estimate,det_engine,$(CHECKS_ENGINE_DB)))
$(eval $(call flat_estimate,det_top,$(CHECKS_TOP_DB)))
endif

# $(call flat_run,MODE,CORNER)
define flat_run
$(CHECKS_DIR)/stamps/flat_$(CHECKS_SOURCE)_$1_$2.hash: $(call flat_netlist,det_engine) $(call flat_netlist,det_top) \
        $(call flat_spef,det_engine,$2) $(call flat_spef,det_top,$2) FORCE | build/kit/kit.done
	$$(call stamp,$$@,scripts/flat_timing.tcl constraints/det_top.$1.sdc $$(KIT_HASH) $$(filter-out FORCE,$$^))

$(CHECKS_FLAT)/$1_$2.result: $(CHECKS_DIR)/stamps/flat_$(CHECKS_SOURCE)_$1_$2.hash
	@rm -f $$@
	@mkdir -p $$(@D)
	-env FLAT_STEP=time KIT_DIR=$$(KIT_DIR) FLAT_MODE=$1 FLAT_CORNER=$2 FLAT_SOURCE=$(CHECKS_SOURCE) \
	    FLAT_REPORT=$(CHECKS_FLAT)/$1_$2.rpt \
	    FLAT_ENGINE_NETLIST=$(call flat_netlist,det_engine) FLAT_TOP_NETLIST=$(call flat_netlist,det_top) \
	    FLAT_ENGINE_SPEF=$(call flat_spef,det_engine,$2) FLAT_TOP_SPEF=$(call flat_spef,det_top,$2) \
	    timeout 1800 sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(CHECKS_FLAT)/$1_$2.log 2>&1
	@grep '^FAIL flat_timing' $(CHECKS_FLAT)/$1_$2.log || true
	grep -E '^(PASS|FAIL) flat $1 ' $(CHECKS_FLAT)/$1_$2.log > $$@
endef

CHECKS_FLAT_RESULTS :=
$(foreach mode,func shift,$(foreach corner,slow fast, \
    $(eval $(call flat_run,$(mode),$(corner))) \
    $(eval CHECKS_FLAT_RESULTS += $(CHECKS_FLAT)/$(mode)_$(corner).result)))

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------
$(CHECKS_DIR)/stamps/keepout_$(CHECKS_SOURCE).hash: FORCE
	$(call stamp,$@,scripts/keepout.tcl $(CHECKS_TOP_DB))

$(CHECKS_DIR)/keepout/$(CHECKS_SOURCE).result: $(CHECKS_DIR)/stamps/keepout_$(CHECKS_SOURCE).hash
	@rm -f $@
	$(call openroad,KEEPOUT_DB=$(CHECKS_TOP_DB) KEEPOUT_SOURCE=$(CHECKS_SOURCE),1,scripts/keepout.tcl,$(@D)/$(CHECKS_SOURCE).log)
	grep -E '^PASS keepout_' $(@D)/$(CHECKS_SOURCE).log > $@

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------
# $(call hold_count,DESIGN,DATABASE)
define hold_count
$(CHECKS_DIR)/stamps/hold_$1_$(CHECKS_SOURCE).hash: FORCE
	$$(call stamp,$$@,scripts/hold_buffers.tcl $2)

$(CHECKS_DIR)/hold/$1_$(CHECKS_SOURCE).result: $(CHECKS_DIR)/stamps/hold_$1_$(CHECKS_SOURCE).hash
	@rm -f $$@
	@mkdir -p $$(@D)
	$$(call openroad,HOLD_DB=$2 HOLD_REPORT=$$(@D)/$1_$(CHECKS_SOURCE).rpt,1,scripts/hold_buffers.tcl,$$(@D)/$1_$(CHECKS_SOURCE).log)
	grep -E '^HOLD_BUFFERS $1 [0-9]+$$$$' $$(@D)/$1_$(CHECKS_SOURCE).log > $$@
endef

$(eval $(call hold_count,det_engine,$(CHECKS_ENGINE_DB)))
$(eval $(call hold_count,det_top,$(CHECKS_TOP_DB)))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: checks-scan-engine checks-scan-top checks-xcheck checks-flat checks-keepout checks-hold

checks-scan-engine: $(CHECKS_SCAN)/det_engine/shift.pass
	@grep -E '^(PASS|FAIL|SCAN PASS)' $(CHECKS_SCAN)/det_engine/shift.log

checks-scan-top: $(CHECKS_SCAN)/det_top/shift.pass
	@grep -E '^(PASS|FAIL|SCAN PASS)' $(CHECKS_SCAN)/det_top/shift.log

checks-xcheck: $(CHECKS_DIR)/xcheck/xcheck.pass
	@grep -E '^(xcheck|note|XCHECK PASS)' $(CHECKS_DIR)/xcheck/xcheck.log

checks-flat: $(CHECKS_FLAT_RESULTS)
	@cat $^
	@! grep -q '^FAIL' $^

checks-keepout: $(CHECKS_DIR)/keepout/$(CHECKS_SOURCE).result
	@cat $<

checks-hold: $(CHECKS_DIR)/hold/det_engine_$(CHECKS_SOURCE).result $(CHECKS_DIR)/hold/det_top_$(CHECKS_SOURCE).result
	@cat $^

SIGNOFF_CHECKS += checks-scan-engine checks-scan-top checks-xcheck checks-flat checks-keepout checks-hold
