# =============================================================================
# handoff.mk
# Hand-off views of both levels and their read-back
# =============================================================================

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)-work
HANDOFF_THREADS := 2
HANDOFF_SIGNOFF := $(BUILD)/signoff

HANDOFF_LEVELS  := det_engine det_top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow fast

# Corner tag in file names, as the sign-off runs name their parasitics
handoff_tag = $(if $(filter slow,$1),ss,ff)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# The final databases and the sign-off runs are taken as they stand and never
# rebuilt here, so that every view matches what was signed off. make builds
# the databases and make signoff the runs.
HANDOFF_DB_det_engine := $(ENGINE_FINAL)
HANDOFF_DB_det_top    := $(TOP_FINAL)

HANDOFF_INPUTS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef flow/kit_setup.sh \
                  $(ENGINE_FINAL) $(ENGINE_GDS) $(ENGINE_DIR)/reports/scan_plan.stil \
                  $(TOP_FINAL) $(TOP_GDS) $(TOP_DIR)/reports/scan_plan.stil \
                  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF)/$(level)/report.json \
                      $(HANDOFF_SIGNOFF)/$(level)/layout/final.v \
                      $(HANDOFF_SIGNOFF)/$(level)/parasitics/SS.spef \
                      $(HANDOFF_SIGNOFF)/$(level)/parasitics/FF.spef)

$(HANDOFF_WORK)/stamps/inputs.hash: FORCE
	@for file in $(HANDOFF_INPUTS); do \
	    test -s $$file || { echo "handoff: $$file is missing (make, then make signoff)"; exit 1; }; \
	done
	$(call stamp,$@,$(HANDOFF_INPUTS) $(wildcard $(HANDOFF_SIGNOFF)/*/parasitics/*.spef))

# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------
# Each copy is listed with its source and the run that wrote it, for the
# manifest.
HANDOFF_COPIES := $(HANDOFF_WORK)/copies.txt

$(HANDOFF_COPIES): $(HANDOFF_WORK)/stamps/inputs.hash
	rm -rf $(HANDOFF)/gds $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/scan $(HANDOFF)/kit
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/scan $(HANDOFF)/kit
	@rm -f $@.partial
	copy() { cp $$2 $(HANDOFF)/$$1 && printf '%s\t%s\t%s\n' "$$1" "$$2" "$$3" >> $@.partial; }; \
	copy gds/det_engine.gds   $(ENGINE_GDS)                                 "det_engine GDS stream"; \
	copy gds/det_top.gds      $(TOP_GDS)                                    "det_top GDS stream"; \
	copy netlist/det_engine.v $(HANDOFF_SIGNOFF)/det_engine/layout/final.v  "signoff run det_engine"; \
	copy netlist/det_top.v    $(HANDOFF_SIGNOFF)/det_top/layout/final.v     "signoff run det_top"; \
	copy scan/det_engine.stil $(ENGINE_DIR)/reports/scan_plan.stil          "det_engine clock tree"; \
	copy scan/det_top.stil    $(TOP_DIR)/reports/scan_plan.stil             "det_top clock tree"; \
	copy kit/kit_setup.sh     flow/kit_setup.sh                             "repository"; \
	for level in $(HANDOFF_LEVELS); do \
	    for spef in $(HANDOFF_SIGNOFF)/$$level/parasitics/*.spef; do \
	        corner=$$(basename $$spef .spef); \
	        copy spef/$${level}_$${corner,,}.spef $$spef "signoff run $$level"; \
	    done; \
	done
	mv $@.partial $@

# -----------------------------------------------------------------------------
# Abstracts, constraints and timing models
# -----------------------------------------------------------------------------
# One OpenROAD session for each view. The top's views read the engine's
# timing models of the same mode.
HANDOFF_VIEW_FLOW := flow/common.mk flow/common.tcl flow/handoff_views.tcl

HANDOFF_ENV_det_engine := FLOW_MACROS="$(ENGINE_MACROS)"
HANDOFF_ENV_det_top    := FLOW_MACROS="$(TOP_MACROS)"

handoff_spefs      = $(foreach corner,$2,$(HANDOFF)/spef/$1_$(call handoff_tag,$(corner)).spef)
handoff_block_libs = $(if $(filter det_top,$1),$(foreach corner,$3,$(HANDOFF)/lib/det_engine_$2_$(call handoff_tag,$(corner)).lib))

# $(call handoff_views,LEVEL)
define handoff_views
$(HANDOFF_WORK)/stamps/$1.hash: $(HANDOFF_COPIES) FORCE
	$$(call stamp,$$@,$(HANDOFF_VIEW_FLOW) $(HANDOFF_WORK)/stamps/inputs.hash constraints/$1.func.sdc constraints/$1.shift.sdc,$(HANDOFF_ENV_$1))

$(HANDOFF)/lef/$1.lef: $(HANDOFF_WORK)/stamps/$1.hash
	$$(call openroad,KIT_DIR=$(KIT_DIR) FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DESIGN=$1 HANDOFF_DB=$(HANDOFF_DB_$1) \
	    HANDOFF_VIEW=lef HANDOFF_OUTPUT=$$@,$(HANDOFF_THREADS),flow/handoff_views.tcl,$(HANDOFF_WORK)/logs/$1.lef.log)
endef

# $(call handoff_sdc,LEVEL,MODE)
define handoff_sdc
$(HANDOFF)/sdc/$1.$2.sdc: $(HANDOFF_WORK)/stamps/$1.hash $(call handoff_block_libs,$1,$2,$(HANDOFF_CORNERS))
	$$(call openroad,KIT_DIR=$(KIT_DIR) FLOW_THREADS=$(HANDOFF_THREADS) $(HANDOFF_ENV_$1) HANDOFF_DESIGN=$1 \
	    HANDOFF_DB=$(HANDOFF_DB_$1) FLOW_CORNERS="$(HANDOFF_CORNERS)" \
	    HANDOFF_SPEF="$(call handoff_spefs,$1,$(HANDOFF_CORNERS))" \
	    HANDOFF_BLOCK_LIBS="$(call handoff_block_libs,$1,$2,$(HANDOFF_CORNERS))" \
	    FLOW_SDC=constraints/$1.$2.sdc HANDOFF_VIEW=sdc HANDOFF_OUTPUT=$$@,$(HANDOFF_THREADS),flow/handoff_views.tcl,$(HANDOFF_WORK)/logs/$1.$2.sdc.log)
endef

# $(call handoff_lib,LEVEL,MODE,CORNER)
define handoff_lib
$(HANDOFF)/lib/$1_$2_$(call handoff_tag,$3).lib: $(HANDOFF)/sdc/$1.$2.sdc $(call handoff_block_libs,$1,$2,$3)
	$$(call openroad,KIT_DIR=$(KIT_DIR) FLOW_THREADS=$(HANDOFF_THREADS) $(HANDOFF_ENV_$1) HANDOFF_DESIGN=$1 \
	    HANDOFF_DB=$(HANDOFF_DB_$1) FLOW_CORNERS=$3 \
	    HANDOFF_SPEF="$(call handoff_spefs,$1,$3)" \
	    HANDOFF_BLOCK_LIBS="$(call handoff_block_libs,$1,$2,$3)" \
	    FLOW_SDC=$(HANDOFF)/sdc/$1.$2.sdc HANDOFF_VIEW=lib HANDOFF_LIBRARY=$1_$2_$(call handoff_tag,$3) \
	    HANDOFF_OUTPUT=$$@,$(HANDOFF_THREADS),flow/handoff_views.tcl,$(HANDOFF_WORK)/logs/$1_$2_$3.lib.log)
endef

$(foreach level,$(HANDOFF_LEVELS), \
    $(eval $(call handoff_views,$(level))) \
    $(foreach mode,$(HANDOFF_MODES), \
        $(eval $(call handoff_sdc,$(level),$(mode))) \
        $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_lib,$(level),$(mode),$(corner))))))

HANDOFF_LEFS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/lef/$(level).lef)
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level).$(mode).sdc))
HANDOFF_LIBS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(mode)_$(call handoff_tag,$(corner)).lib)))

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------
# Each view is read once by the tool that consumes it, and each read writes
# one record line. Any error or warning in a read's log fails it.
HANDOFF_READS := $(HANDOFF_WORK)/reads
STA           ?= sta

# $(call handoff_clean_log,LOG)
define handoff_clean_log
	@if grep -nE '^(Error|Warning)|\[(ERROR|WARNING) ' $1; then \
	    echo "handoff: $1 has the errors or warnings above"; exit 1; \
	fi
endef

# $(call handoff_sta,LEVEL,MODE,READ)
define handoff_sta
$(HANDOFF_READS)/$1.$2.$3.txt: $(HANDOFF_COPIES) $(HANDOFF_SDCS) $(HANDOFF_LIBS) flow/handoff_sta.tcl
	@mkdir -p $(HANDOFF_READS) $(HANDOFF_WORK)/logs
	env KIT_DIR=$(KIT_DIR) HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DESIGN=$1 HANDOFF_MODE=$2 \
	    HANDOFF_READ=$3 HANDOFF_MACROS="$(if $(filter det_top,$1),$(TOP_MACROS),$(ENGINE_MACROS))" \
	    HANDOFF_RECORD=$$@.partial $(STA) -no_init -no_splash -exit flow/handoff_sta.tcl 2>&1 \
	    | tee $(HANDOFF_WORK)/logs/$1.$2.$3.read.log
	$$(call handoff_clean_log,$(HANDOFF_WORK)/logs/$1.$2.$3.read.log)
	mv $$@.partial $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach read,netlist model, \
    $(eval $(call handoff_sta,$(level),$(mode),$(read))))))

$(HANDOFF_READS)/lef.txt: $(HANDOFF_COPIES) $(HANDOFF_LEFS) flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF_READS) $(HANDOFF_WORK)/logs
	$(call openroad,KIT_DIR=$(KIT_DIR) HANDOFF=$(HANDOFF) HANDOFF_RECORD=$@.partial,1,flow/handoff_lef.tcl,$(HANDOFF_WORK)/logs/lef.read.log)
	$(call handoff_clean_log,$(HANDOFF_WORK)/logs/lef.read.log)
	mv $@.partial $@

$(HANDOFF_READS)/gds.txt: $(HANDOFF_COPIES) flow/handoff_gds.py
	@mkdir -p $(HANDOFF_READS) $(HANDOFF_WORK)/logs
	env HANDOFF=$(HANDOFF) HANDOFF_RECORD=$@.partial klayout -zz -r flow/handoff_gds.py 2>&1 \
	    | tee $(HANDOFF_WORK)/logs/gds.read.log
	mv $@.partial $@

# The constraints must not name a file of the build machine, since an SDC
# that sources one cannot be read elsewhere.
$(HANDOFF_READS)/paths.txt: $(HANDOFF_SDCS) $(HANDOFF_LEFS) $(HANDOFF_LIBS)
	@mkdir -p $(HANDOFF_READS)
	@if grep -nE '/(work|var|tmp|opt|home)/|build/|^ *source ' $^; then \
	    echo "handoff: the views above name paths of the build machine"; exit 1; \
	fi
	echo "grep     no build-machine path or source command in $(words $^) SDC, LEF and Liberty files" > $@

HANDOFF_RECORDS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
                       $(HANDOFF_READS)/$(level).$(mode).netlist.txt $(HANDOFF_READS)/$(level).$(mode).model.txt)) \
                   $(HANDOFF_READS)/lef.txt $(HANDOFF_READS)/gds.txt $(HANDOFF_READS)/paths.txt

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
HANDOFF_MANIFEST := $(HANDOFF)/manifest.txt

$(HANDOFF_MANIFEST): $(HANDOFF_COPIES) $(HANDOFF_LEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_RECORDS) flow/handoff_manifest.py
	env HANDOFF=$(HANDOFF) HANDOFF_COPIES=$(HANDOFF_COPIES) HANDOFF_RECORDS="$(HANDOFF_RECORDS)" \
	    HANDOFF_DATABASES="$(foreach level,$(HANDOFF_LEVELS),$(level)=$(HANDOFF_DB_$(level)))" \
	    HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) $(PYTHON) flow/handoff_manifest.py

.PHONY: handoff
handoff: $(HANDOFF_MANIFEST)
	@cat $(HANDOFF_RECORDS)
