# =============================================================================
# latency.mk
# Workload latency and throughput on RTL and netlists
# =============================================================================

LATENCY_DIR     := $(BUILD)/latency
LATENCY_THREADS := 2
LATENCY_INPUTS  := scripts/latency.sh $(TOP_DESIGN) signoff/det_top.limits.toml \
                   $(wildcard macros/*.v) $(wildcard tb/*.sv) $(wildcard tests/cases/workload/*.hex)

# The netlists with scan that the sign-off runs of both levels wrote
LATENCY_TOP_NETLIST    := $(BUILD)/signoff/det_top/layout/final.v
LATENCY_ENGINE_NETLIST := $(BUILD)/signoff/det_engine/layout/final.v

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------
$(LATENCY_DIR)/stamps/rtl.hash: FORCE
	$(call stamp,$@,$(LATENCY_INPUTS) $(TOP_RTL))

$(LATENCY_DIR)/rtl/latency.result: $(LATENCY_DIR)/stamps/rtl.hash
	@rm -f $@
	LATENCY_THREADS=$(LATENCY_THREADS) scripts/latency.sh $(@D) > $(@D).log 2>&1 || { cat $(@D).log; exit 1; }
	mv $(@D).log $@

# -----------------------------------------------------------------------------
# Sign-off netlists
# -----------------------------------------------------------------------------
$(LATENCY_DIR)/stamps/netlist.hash: FORCE | $(KIT_DONE)
	@test -s $(LATENCY_TOP_NETLIST) -a -s $(LATENCY_ENGINE_NETLIST) \
	    || { echo "FAIL latency: no sign-off netlists; run make signoff first"; exit 1; }
	$(call stamp,$@,$(LATENCY_INPUTS) $(LATENCY_TOP_NETLIST) $(LATENCY_ENGINE_NETLIST) $(KIT_HASH))

$(LATENCY_DIR)/netlist/latency.result: $(LATENCY_DIR)/stamps/netlist.hash
	@rm -f $@
	KIT_DIR=$(KIT_DIR) LATENCY_THREADS=$(LATENCY_THREADS) \
	    scripts/latency.sh $(@D) $(LATENCY_TOP_NETLIST) $(LATENCY_ENGINE_NETLIST) > $(@D).log 2>&1 \
	    || { cat $(@D).log; exit 1; }
	mv $(@D).log $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: latency-rtl latency-netlist
latency-rtl: $(LATENCY_DIR)/rtl/latency.result
	@cat $<

latency-netlist: $(LATENCY_DIR)/netlist/latency.result
	@cat $<

SIGNOFF_CHECKS += latency-netlist
