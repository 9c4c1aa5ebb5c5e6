# =============================================================================
# signoff.mk
# Whole sign-off and hand-off views
# =============================================================================

HANDOFF := $(BUILD)/handoff

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The engine signs off first, since the top's levels check reads its run.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory det_engine-signoff
	$(MAKE) --no-print-directory det_top-signoff
	$(MAKE) --no-print-directory CHECKS_SOURCE=final $(SIGNOFF_CHECKS)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The netlists and parasitics are the ones that the sign-off runs wrote.
.PHONY: handoff
handoff: $(ENGINE_GDS) $(ENGINE_VIEW_FILES) $(TOP_GDS)
	@test -s $(BUILD)/signoff/det_engine/layout/final.v || { echo "handoff: run make signoff first"; exit 1; }
	@test -s $(BUILD)/signoff/det_top/layout/final.v || { echo "handoff: run make signoff first"; exit 1; }
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	cp $(ENGINE_GDS) $(HANDOFF)/gds/det_engine.gds
	cp $(TOP_GDS) $(HANDOFF)/gds/det_top.gds
	cp $(ENGINE_VIEWS)/det_engine.lef $(HANDOFF)/lef/
	cp $(ENGINE_VIEWS)/det_engine_*.lib $(HANDOFF)/lib/
	cp $(BUILD)/signoff/det_engine/layout/final.v $(HANDOFF)/netlist/det_engine.v
	cp $(BUILD)/signoff/det_top/layout/final.v $(HANDOFF)/netlist/det_top.v
	for level in det_engine det_top; do \
	    for spef in $(BUILD)/signoff/$$level/parasitics/*.spef; do \
	        cp $$spef $(HANDOFF)/spef/$${level}_$$(basename $$spef); \
	    done; \
	done
	cp constraints/*.sdc $(HANDOFF)/sdc/
	cp flow/kit_setup.sh $(HANDOFF)/
