# =============================================================================
# eco.tcl
# Engine repair and incremental routing after routing
# =============================================================================

source flow/det_engine/setup.tcl
source flow/eco.tcl

load_engine [flow_setting FLOW_INPUT]
set_propagated_clock [all_clocks]
read_engine_constraints
routing_layers

# Fill of each cell in all three flavors, as in detailed routing
set fill_cells {}
foreach cell [flow_setting ENGINE_FILL_CELLS] {
    foreach flavor {L R SL} {
        lappend fill_cells [regsub {_[A-Z]+$} $cell _$flavor]
    }
}

# Constraints read again on the extraction, without the placement estimate
proc eco_engine_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

eco_round report_engine_stage {} \
    [dict create \
        constrain    eco_engine_constraints \
        setup_margin [flow_setting ENGINE_SETUP_MARGIN] \
        hold_margin  [flow_setting ENGINE_ECO_HOLD_MARGIN] \
        fill_cells   $fill_cells \
        route_iters  [flow_setting ENGINE_ROUTE_ITERS]]
