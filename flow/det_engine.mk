# =============================================================================
# det_engine.mk
# Engine partition flow settings and stages
# =============================================================================

ENGINE_DIR     := $(BUILD)/det_engine
ENGINE_DESIGN  := designs/det_engine.json
ENGINE_RTL     := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_DESIGN))
ENGINE_SDC     := constraints/det_engine.func.sdc
ENGINE_MACROS  := fakeram7_64x28 fakeregfile_64x64
ENGINE_THREADS := 6

ifeq ($(ENGINE_RTL),)
$(error $(ENGINE_DESIGN) lists no RTL files)
endif

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------
# Synthesis
ENGINE_PERIOD_PS      := 1176

# Floorplan: core from 54% of the synthesized cell area after scan plus the
# macros, as derived in the detector specification (Engine implementation)
ENGINE_CORE_WIDTH     := 98.928
ENGINE_CORE_HEIGHT    := 96.12
ENGINE_CORE_MARGIN    := 1.08
ENGINE_UTILIZATION    := 54
ENGINE_MAX_LAYER      := M6
ENGINE_PIN_LAYER_H    := M4
ENGINE_PIN_LAYER_V    := M5

# Placement
ENGINE_PLACE_DENSITY  := 0.70

# Every OpenROAD stage sees these.
ENGINE_ENV := FLOW_DESIGN=det_engine \
              FLOW_THREADS=$(ENGINE_THREADS) \
              FLOW_CORNERS=slow \
              FLOW_NETLIST=$(ENGINE_DIR)/1_synth.v \
              KIT_DIR=$(KIT_DIR) \
              FLOW_MACROS="$(ENGINE_MACROS)" \
              FLOW_SDC=$(ENGINE_SDC) \
              FLOW_REPORTS=$(ENGINE_DIR)/reports \
              ENGINE_CORE_WIDTH=$(ENGINE_CORE_WIDTH) \
              ENGINE_CORE_HEIGHT=$(ENGINE_CORE_HEIGHT) \
              ENGINE_CORE_MARGIN=$(ENGINE_CORE_MARGIN) \
              ENGINE_UTILIZATION=$(ENGINE_UTILIZATION) \
              FLOW_MAX_LAYER=$(ENGINE_MAX_LAYER) \
              ENGINE_PIN_LAYER_H=$(ENGINE_PIN_LAYER_H) \
              ENGINE_PIN_LAYER_V=$(ENGINE_PIN_LAYER_V) \
              ENGINE_PLACE_DENSITY=$(ENGINE_PLACE_DENSITY)

# Inputs of every stage. The settings above enter each stamp as text, so a
# change to a later stage's setting leaves the earlier stages alone.
ENGINE_FLOW := flow/common.mk $(KIT_HASH)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
ENGINE_NETLIST := $(ENGINE_DIR)/1_synth.v

ENGINE_SYNTH_ENV := SYNTH_TOP=det_engine \
                    SYNTH_FILES="$(ENGINE_RTL)" \
                    SYNTH_MACROS="$(ENGINE_MACROS)" \
                    SYNTH_PERIOD_PS=$(ENGINE_PERIOD_PS) \
                    SYNTH_NETLIST=$(ENGINE_NETLIST) \
                    SYNTH_REPORTS=$(ENGINE_DIR)/reports \
                    KIT_DIR=$(KIT_DIR)

$(ENGINE_DIR)/stamps/synth.hash: FORCE | $(KIT_DONE)
	$(call stamp,$@,$(ENGINE_FLOW) flow/synth.tcl $(ENGINE_RTL),$(ENGINE_SYNTH_ENV))

$(ENGINE_NETLIST): $(ENGINE_DIR)/stamps/synth.hash
	@mkdir -p $(ENGINE_DIR)/logs
	env $(ENGINE_SYNTH_ENV) $(YOSYS) -q -l $(ENGINE_DIR)/logs/1_synth.log -c flow/synth.tcl
	@cat $(ENGINE_DIR)/reports/synth_cells.txt

# -----------------------------------------------------------------------------
# Floorplan, power grid and placement
# -----------------------------------------------------------------------------
# $(call engine_stage,NAME,INPUT,OUTPUT,SCRIPT,EXTRA INPUTS)
define engine_stage
$(ENGINE_DIR)/stamps/$1.hash: $2 FORCE | $(KIT_DONE)
	$$(call stamp,$$@,$(ENGINE_FLOW) flow/common.tcl $4 $(ENGINE_SDC) $2 $5,$(ENGINE_ENV))

$3: $(ENGINE_DIR)/stamps/$1.hash
	$$(call openroad,$(ENGINE_ENV) FLOW_INPUT=$2 FLOW_OUTPUT=$3,$(ENGINE_THREADS),$4,$(ENGINE_DIR)/logs/$1.log)
endef

ENGINE_FLOORPLAN := $(ENGINE_DIR)/2_floorplan.odb
ENGINE_PDN       := $(ENGINE_DIR)/3_pdn.odb
ENGINE_GPL       := $(ENGINE_DIR)/4_1_global_place.odb
ENGINE_RESIZED   := $(ENGINE_DIR)/4_2_repair_design.odb
ENGINE_REPAIRED  := $(ENGINE_DIR)/4_3_repair_timing.odb
ENGINE_PLACED    := $(ENGINE_DIR)/4_placed.odb

$(eval $(call engine_stage,floorplan,$(ENGINE_NETLIST),$(ENGINE_FLOORPLAN),flow/det_engine/floorplan.tcl,flow/scan_replace.tcl flow/det_engine/pins.tcl))
$(eval $(call engine_stage,pdn,$(ENGINE_FLOORPLAN),$(ENGINE_PDN),flow/det_engine/pdn.tcl,))
$(eval $(call engine_stage,global_place,$(ENGINE_PDN),$(ENGINE_GPL),flow/det_engine/global_place.tcl,flow/scan_replace.tcl flow/det_engine/pins.tcl))
$(eval $(call engine_stage,repair_design,$(ENGINE_GPL),$(ENGINE_RESIZED),flow/det_engine/repair_design.tcl,))
$(eval $(call engine_stage,repair_timing,$(ENGINE_RESIZED),$(ENGINE_REPAIRED),flow/det_engine/repair_timing.tcl,))
$(eval $(call engine_stage,detail_place,$(ENGINE_REPAIRED),$(ENGINE_PLACED),flow/det_engine/detail_place.tcl,))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# $(call engine_check,DATABASE,LOG)
define engine_check
	$(call openroad,$(ENGINE_ENV) FLOW_INPUT=$1,1,scripts/check_floorplan.tcl,$2)
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: det_engine-synth det_engine-floorplan det_engine-pdn det_engine-gpl \
        det_engine-place det_engine-check det_engine-early det_engine-ci

det_engine-synth:     $(ENGINE_NETLIST)
det_engine-floorplan: $(ENGINE_FLOORPLAN)
det_engine-pdn:       $(ENGINE_PDN)
det_engine-gpl:       $(ENGINE_GPL)
det_engine-place:     $(ENGINE_PLACED)

det_engine-check: $(ENGINE_PLACED)
	$(call engine_check,$(ENGINE_PLACED),$(ENGINE_DIR)/logs/check_floorplan.log)

det_engine-early: $(ENGINE_PLACED)
	$(SIGNOFF) run signoff/det_engine.toml --early $(ENGINE_PLACED)

# CI stops at global placement and judges that database.
det_engine-ci: $(ENGINE_GPL)
	$(call engine_check,$(ENGINE_GPL),$(ENGINE_DIR)/logs/check_floorplan_gpl.log)
	$(SIGNOFF) run signoff/det_engine.toml --early $(ENGINE_GPL)

ALL += det_engine-place det_engine-check
CI  += det_engine-ci
