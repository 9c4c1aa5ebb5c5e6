# =============================================================================
# det_top.mk
# Top-level flow settings, engine views and stages
# =============================================================================

TOP_DIR     := $(BUILD)/det_top
TOP_DESIGN  := designs/det_top.json
TOP_RTL     := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TOP_SDC     := constraints/det_top.func.sdc
TOP_MACROS  := fakeram7_64x21
TOP_THREADS := 8

ifeq ($(TOP_RTL),)
$(error $(TOP_DESIGN) lists no RTL files)
endif

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------
# Synthesis
TOP_PERIOD_PS      := 1176

# Engine views: routed (the engine's own views, with its clock tree and
# extracted parasitics) or placed (written here from the engine's placed
# database, clocks ideal), which lets the top start early
TOP_ENGINE_STAGE   := routed
ifeq ($(TOP_ENGINE_STAGE),routed)
TOP_VIEWS          := $(ENGINE_VIEWS)
TOP_VIEW_TREE      := 1
else
TOP_VIEWS          := $(TOP_DIR)/engine
TOP_VIEW_SOURCE    := $(ENGINE_PLACED)
TOP_VIEW_TREE      := 0
endif

# Placement
TOP_PLACE_DENSITY  := 0.60
TOP_ENGINE_OUTPUT_BUFFER := BUFx4_ASAP7_75t_R
# Longest net that any repair leaves without a repeater, in um
TOP_MAX_WIRE       := 120
TOP_SETUP_MARGIN   := 10
TOP_MAX_LAYER      := M7

# Clock trees and repair after them (times in ps, lengths in um)
TOP_CLOCK_BUFFER   := BUFx12_ASAP7_75t_L
TOP_BRANCH_BUFFER  := BUFx16f_ASAP7_75t_L
TOP_GROUP_SPAN     := 80
TOP_CLOCK_WIRE     := 60
TOP_BALANCE_STEP   := 12
# Endpoints that hold repair left within 50 ps of its margin lost 5.8 ps of
# hold from global route to sign-off at the 99th percentile in run G1, so
# 12 ps covers them with the 8 ps that the repair on extracted parasitics
# keeps, and that repair mends the few that lose more (scan links between
# clock branches, chains fed from a port). A hold buffer that an ECO round
# put on llr_ready cost that port's path its setup, so hold repair keeps the
# setup margin.
TOP_HOLD_MARGIN    := 12
# Extraction read slews up to 12% above the global-route estimate (run T4)
TOP_SLEW_MARGIN    := 15

# Routing
TOP_ROUTE_ADJUST   := 0.25
TOP_ROUTE_ITERS    := 64

# Repair on the routed database, against extracted parasitics. A new hold
# buffer's routed nets came out 6.4 ps faster than their placement estimate
# (run X2), so the round keeps 8 ps.
TOP_ECO_HOLD_MARGIN := 8
# Fill of every flavour, since the filler must match its neighbours' implant
TOP_FILL_CELLS     := $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
                        DECAPx4_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                        FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Every OpenROAD stage sees these.
TOP_ENV := FLOW_DESIGN=det_top \
           FLOW_THREADS=$(TOP_THREADS) \
           FLOW_CORNERS=slow \
           FLOW_NETLIST=$(TOP_DIR)/1_synth.v \
           KIT_DIR=$(KIT_DIR) \
           FLOW_MACROS="$(TOP_MACROS)" \
           FLOW_SDC=$(TOP_SDC) \
           FLOW_REPORTS=$(TOP_DIR)/reports \
           ENGINE_VIEWS=$(TOP_VIEWS) \
           TOP_BUMPS=$(TOP_DIR)/bumps.txt \
           TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
           TOP_ENGINE_OUTPUT_BUFFER=$(TOP_ENGINE_OUTPUT_BUFFER) \
           TOP_MAX_WIRE=$(TOP_MAX_WIRE) \
           TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
           FLOW_MAX_LAYER=$(TOP_MAX_LAYER)

TOP_FLOW := flow/common.mk flow/common.tcl flow/det_top/setup.tcl $(KIT_HASH)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The engines are hardened, so synthesis sees det_engine as a black box. The
# engine's RTL is still parsed, so its memories are named as macros too.
TOP_NETLIST      := $(TOP_DIR)/1_synth.v
TOP_SYNTH_MACROS := $(TOP_MACROS) fakeram7_64x28 fakeregfile_64x64

TOP_SYNTH_ENV := SYNTH_TOP=det_top \
                 SYNTH_FILES="$(TOP_RTL)" \
                 SYNTH_MACROS="$(TOP_SYNTH_MACROS)" \
                 SYNTH_BLACKBOXES=det_engine \
                 SYNTH_PERIOD_PS=$(TOP_PERIOD_PS) \
                 SYNTH_NETLIST=$(TOP_NETLIST) \
                 SYNTH_REPORTS=$(TOP_DIR)/reports \
                 KIT_DIR=$(KIT_DIR)

$(TOP_DIR)/stamps/synth.hash: FORCE | $(KIT_DONE)
	$(call stamp,$@,flow/common.mk $(KIT_HASH) flow/synth.tcl $(TOP_DESIGN) $(TOP_RTL),$(TOP_SYNTH_ENV))

$(TOP_NETLIST): $(TOP_DIR)/stamps/synth.hash
	@mkdir -p $(TOP_DIR)/logs
	env $(TOP_SYNTH_ENV) $(YOSYS) -q -l $(TOP_DIR)/logs/1_synth.log -c flow/synth.tcl
	@cat $(TOP_DIR)/reports/synth_cells.txt

# -----------------------------------------------------------------------------
# Engine views
# -----------------------------------------------------------------------------
# One OpenROAD session for the abstract and one for each corner's Liberty.
TOP_VIEW_ENV := KIT_DIR=$(KIT_DIR) \
                FLOW_THREADS=$(TOP_THREADS) \
                ENGINE_DB=$(TOP_VIEW_SOURCE) \
                ENGINE_SDC=$(ENGINE_SDC) \
                ENGINE_VIEWS=$(TOP_VIEWS) \
                ENGINE_CLOCK_TREE=$(TOP_VIEW_TREE)

TOP_ENGINE_LEF := $(TOP_VIEWS)/det_engine.lef
TOP_ENGINE_LIB := $(foreach corner,slow typical fast,$(TOP_VIEWS)/det_engine_$(corner).lib)

# Routed views are the engine's own targets.
ifneq ($(TOP_ENGINE_STAGE),routed)
# $(call top_view,VIEW,OUTPUT)
define top_view
$(TOP_DIR)/stamps/view_$1.hash: $(TOP_VIEW_SOURCE) FORCE | $(KIT_DONE)
	$$(call stamp,$$@,flow/common.mk $(KIT_HASH) flow/engine_views.tcl $(ENGINE_SDC) $(TOP_VIEW_SOURCE),$(TOP_VIEW_ENV))

$2: $(TOP_DIR)/stamps/view_$1.hash
	$$(call openroad,$(TOP_VIEW_ENV) VIEW=$1,$(TOP_THREADS),flow/engine_views.tcl,$(TOP_DIR)/logs/view_$1.log)
endef

$(eval $(call top_view,lef,$(TOP_ENGINE_LEF)))
$(foreach corner,slow typical fast,$(eval $(call top_view,$(corner),$(TOP_VIEWS)/det_engine_$(corner).lib)))
endif

# -----------------------------------------------------------------------------
# Floorplan, power grid and placement
# -----------------------------------------------------------------------------
# $(call top_stage,NAME,INPUT,OUTPUT,SCRIPT,EXTRA INPUTS)
define top_stage
$(TOP_DIR)/stamps/$1.hash: $2 $5 FORCE | $(KIT_DONE)
	$$(call stamp,$$@,$(TOP_FLOW) $4 $(TOP_SDC) $2 $5,$(TOP_ENV))

$3: $(TOP_DIR)/stamps/$1.hash
	$$(call openroad,$(TOP_ENV) FLOW_STAGE=$1 FLOW_INPUT=$2 FLOW_OUTPUT=$3,$(TOP_THREADS),$4,$(TOP_DIR)/logs/$1.log)
endef

TOP_FLOORPLAN := $(TOP_DIR)/2_floorplan.odb
TOP_PDN       := $(TOP_DIR)/3_pdn.odb
TOP_PLACED    := $(TOP_DIR)/4_placed.odb

$(eval $(call top_stage,floorplan,$(TOP_NETLIST),$(TOP_FLOORPLAN),flow/det_top/floorplan.tcl,flow/scan_replace.tcl $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB)))
$(eval $(call top_stage,pdn,$(TOP_FLOORPLAN),$(TOP_PDN),flow/det_top/pdn.tcl,$(TOP_ENGINE_LIB)))
$(eval $(call top_stage,place,$(TOP_PDN),$(TOP_PLACED),flow/det_top/place.tcl,flow/scan_replace.tcl $(TOP_ENGINE_LIB)))

# -----------------------------------------------------------------------------
# Clock trees, routing and final database
# -----------------------------------------------------------------------------
# From the tree on, setup is repaired at the slow corner and hold at both.
TOP_TREE_ENV := $(filter-out FLOW_CORNERS=%,$(TOP_ENV)) \
                FLOW_CORNERS="slow fast" \
                TOP_VIEW_TREE=$(TOP_VIEW_TREE) \
                TOP_CLOCK_BUFFER=$(TOP_CLOCK_BUFFER) \
                TOP_BRANCH_BUFFER=$(TOP_BRANCH_BUFFER) \
                TOP_GROUP_SPAN=$(TOP_GROUP_SPAN) \
                TOP_CLOCK_WIRE=$(TOP_CLOCK_WIRE) \
                TOP_BALANCE_STEP=$(TOP_BALANCE_STEP) \
                TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
                TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
                TOP_SLEW_MARGIN=$(TOP_SLEW_MARGIN) \
                TOP_ROUTE_ADJUST=$(TOP_ROUTE_ADJUST) \
                TOP_ROUTE_ITERS=$(TOP_ROUTE_ITERS) \
                TOP_FILL_CELLS="$(TOP_FILL_CELLS)"

TOP_TREE_FLOW := $(TOP_FLOW) flow/det_top/post_tree.tcl flow/scan_trace.tcl

# $(call top_tree_stage,NAME,INPUT,OUTPUT,SCRIPT,EXTRA INPUTS)
define top_tree_stage
$(TOP_DIR)/stamps/$1.hash: $2 $5 FORCE | $(KIT_DONE)
	$$(call stamp,$$@,$(TOP_TREE_FLOW) $4 $(TOP_SDC) $2 $5,$(TOP_TREE_ENV))

$3: $(TOP_DIR)/stamps/$1.hash
	$$(call openroad,$(TOP_TREE_ENV) FLOW_STAGE=$1 FLOW_INPUT=$2 FLOW_OUTPUT=$3,$(TOP_THREADS),$4,$(TOP_DIR)/logs/$1.log)
endef

TOP_CTS          := $(TOP_DIR)/5_cts.odb
TOP_GLOBAL_ROUTE := $(TOP_DIR)/6_1_global_route.odb
TOP_ROUTED       := $(TOP_DIR)/6_2_detail_route.odb
TOP_ECO          := $(TOP_DIR)/6_3_eco.odb
TOP_FINAL        := $(TOP_DIR)/6_final.odb
TOP_GDS          := $(TOP_DIR)/6_final.gds
TOP_PICTURE      := $(TOP_DIR)/reports/det_top.png

$(eval $(call top_tree_stage,cts,$(TOP_PLACED),$(TOP_CTS),flow/det_top/cts.tcl,$(TOP_ENGINE_LIB) flow/scan_replace.tcl))
$(eval $(call top_tree_stage,global_route,$(TOP_CTS),$(TOP_GLOBAL_ROUTE),flow/det_top/global_route.tcl,$(TOP_ENGINE_LIB)))
$(eval $(call top_tree_stage,detail_route,$(TOP_GLOBAL_ROUTE),$(TOP_ROUTED),flow/det_top/detail_route.tcl,$(TOP_ENGINE_LIB)))
$(eval $(call top_tree_stage,eco,$(TOP_ROUTED),$(TOP_ECO),flow/det_top/eco.tcl,$(TOP_ENGINE_LIB) flow/eco.tcl flow/extract.tcl flow/eco_reference.tcl flow/eco_flat_reference.tcl))
$(eval $(call top_tree_stage,finish,$(TOP_ECO),$(TOP_FINAL),flow/det_top/finish.tcl,$(TOP_ENGINE_LIB) constraints/det_top.shift.sdc))

# The final DEF is streamed with the platform's layer map. Each engine takes
# its layout from the engine's GDS. With placed views the engine cell stays
# empty, as do the SRAMs, which have no layout in the platform.
ifeq ($(TOP_ENGINE_STAGE),routed)
TOP_ENGINE_GDS := $(ENGINE_GDS)
else
TOP_ENGINE_GDS :=
endif
TOP_GDS_ENV    := KIT_DIR=$(KIT_DIR) \
                  STREAM_DESIGN=det_top \
                  STREAM_DEF=$(TOP_DIR)/6_final.def \
                  STREAM_OUTPUT=$(TOP_GDS) \
                  STREAM_LEFS="$(TOP_ENGINE_LEF)" \
                  STREAM_MACROS="$(TOP_MACROS)" \
                  STREAM_BLOCKS="$(TOP_ENGINE_GDS)"

$(TOP_DIR)/stamps/gds.hash: $(TOP_FINAL) $(TOP_ENGINE_GDS) FORCE | $(KIT_DONE)
	$(call stamp,$@,$(TOP_FLOW) flow/stream.py $(TOP_FINAL) $(TOP_ENGINE_LEF) $(TOP_ENGINE_GDS),$(TOP_GDS_ENV))

$(TOP_GDS): $(TOP_DIR)/stamps/gds.hash
	env $(TOP_GDS_ENV) klayout -zz -r flow/stream.py 2>&1 | tee $(TOP_DIR)/logs/gds.log

$(TOP_PICTURE): $(TOP_GDS) flow/picture.py
	env STREAM_GDS=$(TOP_GDS) PICTURE=$@ PICTURE_LAYERS=$(KIT_DIR)/KLayout/asap7.lyp \
	    klayout -zz -r flow/picture.py 2>&1 | tee $(TOP_DIR)/logs/picture.log

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
TOP_CHECKED := $(TOP_DIR)/reports/check_floorplan.txt

$(TOP_DIR)/stamps/check.hash: $(TOP_PLACED) FORCE | $(KIT_DONE)
	$(call stamp,$@,$(TOP_FLOW) scripts/check_floorplan.tcl $(TOP_FLOORPLAN) $(TOP_PLACED),$(TOP_ENV))

$(TOP_CHECKED): $(TOP_DIR)/stamps/check.hash
	$(call openroad,$(TOP_ENV) FLOW_INPUT=$(TOP_PLACED) FLOW_FLOORPLAN=$(TOP_FLOORPLAN),1,scripts/check_floorplan.tcl,$(TOP_DIR)/logs/check_floorplan.log)
	grep -E '^(PASS|FAIL) ' $(TOP_DIR)/logs/check_floorplan.log > $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: det_top-synth det_top-views det_top-floorplan det_top-pdn det_top-place \
        det_top-check det_top-early det_top-cts det_top-route det_top-eco det_top-final \
        det_top-gds det_top-signoff

det_top-synth:     $(TOP_NETLIST)
det_top-views:     $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB)
det_top-floorplan: $(TOP_FLOORPLAN)
det_top-pdn:       $(TOP_PDN)
det_top-place:     $(TOP_PLACED)
det_top-check:     $(TOP_CHECKED)
det_top-cts:       $(TOP_CTS)
det_top-route:     $(TOP_ROUTED)
det_top-eco:       $(TOP_ECO)
det_top-final:     $(TOP_FINAL)
det_top-gds:       $(TOP_GDS) $(TOP_PICTURE)

# A top's drc takes most of the run, so the whole run stays outside CI.
det_top-signoff: $(TOP_GDS)
	$(SIGNOFF) run signoff/det_top.toml --out $(BUILD)/signoff/det_top -j $(TOP_THREADS) $(SIGNOFF_ARGS)

det_top-early: $(TOP_PLACED)
	$(SIGNOFF) run signoff/det_top.toml --early $(TOP_PLACED)

ALL += det_top-place det_top-check det_top-gds
SIGNOFF_CHECKS += det_top-check
