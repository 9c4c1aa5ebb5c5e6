# =============================================================================
# det_engine.mk
# Engine partition flow settings and stages
# =============================================================================

ENGINE_DIR     := $(BUILD)/det_engine
ENGINE_DESIGN  := designs/det_engine.json
ENGINE_RTL     := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_DESIGN))
ENGINE_SDC     := constraints/det_engine.func.sdc
ENGINE_MACROS  := fakeram7_64x28 fakeregfile_64x64
ENGINE_THREADS := 8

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
ENGINE_CORE_WIDTH     := 103.68
ENGINE_CORE_HEIGHT    := 96.12
ENGINE_CORE_MARGIN    := 1.08
ENGINE_UTILIZATION    := 54
ENGINE_MAX_LAYER      := M6
ENGINE_PIN_LAYER_H    := M4
ENGINE_PIN_LAYER_V    := M5

# Placement
ENGINE_PLACE_DENSITY  := 0.70

# Clock tree and repair after it, in ps. Endpoints that hold repair left
# within 30 ps of its margin lost at most 8.6 ps of hold from global route to
# sign-off in run G1 (99th percentile 6.5 ps), so 12 ps covers that loss and
# the 5 ps that the repair on extracted parasitics after routing keeps.
ENGINE_SETUP_MARGIN   := 10
ENGINE_HOLD_MARGIN    := 12

# Routing. The fill cells are named in LVT, and the fill step takes each one
# in all three flavors.
ENGINE_ROUTE_ADJUST   := 0.25
ENGINE_ROUTE_ITERS    := 64
ENGINE_FILL_CELLS     := DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
                         DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L \
                         FILLERxp5_ASAP7_75t_L

# Repair on the routed database, against extracted parasitics. Hold inside
# the engine reads 4 to 6 ps worse in flat timing than alone, so the last
# repair keeps 8 ps.
ENGINE_ECO_HOLD_MARGIN := 8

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

# From the clock tree on, setup and hold are repaired at both corners. Each
# of these stages adds only its own settings.
ENGINE_TREE_ENV := $(filter-out FLOW_CORNERS=%,$(ENGINE_ENV)) \
                   FLOW_CORNERS="slow fast"

ENGINE_REPAIR_ENV := ENGINE_SETUP_MARGIN=$(ENGINE_SETUP_MARGIN) \
                     ENGINE_HOLD_MARGIN=$(ENGINE_HOLD_MARGIN)
ENGINE_GRT_ENV    := $(ENGINE_REPAIR_ENV) \
                     ENGINE_ROUTE_ADJUST=$(ENGINE_ROUTE_ADJUST)
ENGINE_DRT_ENV    := ENGINE_ROUTE_ITERS=$(ENGINE_ROUTE_ITERS) \
                     ENGINE_FILL_CELLS="$(ENGINE_FILL_CELLS)"
ENGINE_ECO_ENV    := $(ENGINE_DRT_ENV) \
                     ENGINE_SETUP_MARGIN=$(ENGINE_SETUP_MARGIN) \
                     ENGINE_ECO_HOLD_MARGIN=$(ENGINE_ECO_HOLD_MARGIN)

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
# Clock tree, routing and final database
# -----------------------------------------------------------------------------
# $(call engine_tree_stage,NAME,INPUT,OUTPUT,SCRIPT,EXTRA INPUTS,SETTINGS)
define engine_tree_stage
$(ENGINE_DIR)/stamps/$1.hash: $2 FORCE | $(KIT_DONE)
	$$(call stamp,$$@,$(ENGINE_FLOW) flow/common.tcl flow/det_engine/setup.tcl $4 $(ENGINE_SDC) $2 $5,$(ENGINE_TREE_ENV) $6)

$3: $(ENGINE_DIR)/stamps/$1.hash
	$$(call openroad,$(ENGINE_TREE_ENV) $6 FLOW_INPUT=$2 FLOW_OUTPUT=$3,$(ENGINE_THREADS),$4,$(ENGINE_DIR)/logs/$1.log)
endef

ENGINE_CTS          := $(ENGINE_DIR)/5_1_cts.odb
ENGINE_CTS_REPAIRED := $(ENGINE_DIR)/5_2_cts_repair.odb
ENGINE_GLOBAL_ROUTE := $(ENGINE_DIR)/6_1_global_route.odb
ENGINE_ROUTED       := $(ENGINE_DIR)/6_2_detail_route.odb
ENGINE_ECO          := $(ENGINE_DIR)/6_3_eco.odb
ENGINE_FINAL        := $(ENGINE_DIR)/6_final.odb
ENGINE_GDS          := $(ENGINE_DIR)/6_final.gds

$(eval $(call engine_tree_stage,cts,$(ENGINE_PLACED),$(ENGINE_CTS),flow/det_engine/cts.tcl,flow/scan_replace.tcl flow/scan_trace.tcl,))
$(eval $(call engine_tree_stage,repair_post_cts,$(ENGINE_CTS),$(ENGINE_CTS_REPAIRED),flow/det_engine/repair_post_cts.tcl,,$(ENGINE_REPAIR_ENV)))
$(eval $(call engine_tree_stage,global_route,$(ENGINE_CTS_REPAIRED),$(ENGINE_GLOBAL_ROUTE),flow/det_engine/global_route.tcl,,$(ENGINE_GRT_ENV)))
$(eval $(call engine_tree_stage,detail_route,$(ENGINE_GLOBAL_ROUTE),$(ENGINE_ROUTED),flow/det_engine/detail_route.tcl,,$(ENGINE_DRT_ENV)))
$(eval $(call engine_tree_stage,eco,$(ENGINE_ROUTED),$(ENGINE_ECO),flow/det_engine/eco.tcl,flow/eco.tcl flow/extract.tcl flow/eco_reference.tcl,$(ENGINE_ECO_ENV)))
$(eval $(call engine_tree_stage,finish,$(ENGINE_ECO),$(ENGINE_FINAL),flow/det_engine/finish.tcl,flow/scan_trace.tcl,$(ENGINE_DRT_ENV)))

# The DEF that finish writes beside the database is streamed with the
# platform's layer map, each cell kept as an instance of the kit's layout.
# The SRAMs have no layout in the platform, so their cells stay empty.
ENGINE_GDS_ENV := KIT_DIR=$(KIT_DIR) \
                  STREAM_DESIGN=det_engine \
                  STREAM_DEF=$(ENGINE_DIR)/6_final.def \
                  STREAM_OUTPUT=$(ENGINE_GDS) \
                  STREAM_MACROS="$(ENGINE_MACROS)"

$(ENGINE_DIR)/stamps/gds.hash: $(ENGINE_FINAL) FORCE | $(KIT_DONE)
	$(call stamp,$@,$(ENGINE_FLOW) flow/stream.py $(ENGINE_FINAL),$(ENGINE_GDS_ENV))

$(ENGINE_GDS): $(ENGINE_DIR)/stamps/gds.hash
	env $(ENGINE_GDS_ENV) klayout -zz -r flow/stream.py 2>&1 | tee $(ENGINE_DIR)/logs/gds.log

# A small picture of the routed engine for the README
ENGINE_IMAGE := $(ENGINE_DIR)/reports/det_engine.png

$(ENGINE_IMAGE): $(ENGINE_GDS) flow/picture.py
	env STREAM_GDS=$(ENGINE_GDS) PICTURE=$@ PICTURE_LAYERS=$(KIT_DIR)/KLayout/asap7.lyp \
	    klayout -zz -r flow/picture.py 2>&1 | tee $(ENGINE_DIR)/logs/picture.log

# -----------------------------------------------------------------------------
# Partition views
# -----------------------------------------------------------------------------
# The abstract and each corner's Liberty come from the routed engine, each in
# an OpenROAD session of its own.
ENGINE_VIEWS    := $(ENGINE_DIR)/views
ENGINE_VIEW_ENV := KIT_DIR=$(KIT_DIR) \
                   FLOW_THREADS=$(ENGINE_THREADS) \
                   ENGINE_DB=$(ENGINE_FINAL) \
                   ENGINE_SDC=$(ENGINE_SDC) \
                   ENGINE_VIEWS=$(ENGINE_VIEWS) \
                   ENGINE_CLOCK_TREE=1

ENGINE_VIEW_FILES := $(ENGINE_VIEWS)/det_engine.lef \
                     $(foreach corner,slow typical fast,$(ENGINE_VIEWS)/det_engine_$(corner).lib)

# $(call engine_view,VIEW,OUTPUT)
define engine_view
$(ENGINE_DIR)/stamps/view_$1.hash: $(ENGINE_FINAL) FORCE | $(KIT_DONE)
	$$(call stamp,$$@,$(ENGINE_FLOW) flow/engine_views.tcl $(ENGINE_SDC) $(ENGINE_FINAL),$(ENGINE_VIEW_ENV))

$2: $(ENGINE_DIR)/stamps/view_$1.hash
	$$(call openroad,$(ENGINE_VIEW_ENV) VIEW=$1,$(ENGINE_THREADS),flow/engine_views.tcl,$(ENGINE_DIR)/logs/view_$1.log)
endef

$(eval $(call engine_view,lef,$(ENGINE_VIEWS)/det_engine.lef))
$(foreach corner,slow typical fast,$(eval $(call engine_view,$(corner),$(ENGINE_VIEWS)/det_engine_$(corner).lib)))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# $(call engine_check,DATABASE,LOG)
define engine_check
	$(call openroad,$(ENGINE_ENV) FLOW_INPUT=$1 FLOW_FLOORPLAN=$(ENGINE_FLOORPLAN),1,scripts/check_floorplan.tcl,$2)
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: det_engine-synth det_engine-floorplan det_engine-pdn det_engine-gpl \
        det_engine-place det_engine-check det_engine-early det_engine-ci \
        det_engine-cts det_engine-route det_engine-eco det_engine-final \
        det_engine-gds det_engine-views det_engine-signoff

det_engine-synth:     $(ENGINE_NETLIST)
det_engine-floorplan: $(ENGINE_FLOORPLAN)
det_engine-pdn:       $(ENGINE_PDN)
det_engine-gpl:       $(ENGINE_GPL)
det_engine-place:     $(ENGINE_PLACED)
det_engine-cts:       $(ENGINE_CTS_REPAIRED)
det_engine-route:     $(ENGINE_ROUTED)
det_engine-eco:       $(ENGINE_ECO)
det_engine-final:     $(ENGINE_FINAL)
det_engine-gds:       $(ENGINE_GDS) $(ENGINE_IMAGE)
det_engine-views:     $(ENGINE_VIEW_FILES)

det_engine-signoff: $(ENGINE_GDS)
	$(SIGNOFF) run signoff/det_engine.toml --out $(BUILD)/signoff/det_engine -j $(ENGINE_THREADS) $(SIGNOFF_ARGS)

det_engine-check: $(ENGINE_PLACED)
	$(call engine_check,$(ENGINE_PLACED),$(ENGINE_DIR)/logs/check_floorplan.log)

det_engine-early: $(ENGINE_PLACED)
	$(SIGNOFF) run signoff/det_engine.toml --early $(ENGINE_PLACED)

# CI stops at global placement and judges that database.
det_engine-ci: $(ENGINE_GPL)
	$(call engine_check,$(ENGINE_GPL),$(ENGINE_DIR)/logs/check_floorplan_gpl.log)
	$(SIGNOFF) run signoff/det_engine.toml --early $(ENGINE_GPL)

ALL += det_engine-place det_engine-check det_engine-gds det_engine-views
SIGNOFF_CHECKS += det_engine-check
CI  += det_engine-ci
