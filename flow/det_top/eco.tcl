# =============================================================================
# eco.tcl
# Top-level repair and incremental routing after routing
# =============================================================================

source flow/det_top/post_tree.tcl
source flow/eco.tcl

load_top [flow_setting FLOW_INPUT]
set_propagated_clock [all_clocks]
read_top_constraints

# A hold buffer on llr_ready cost that port's path its setup in an earlier
# round, so hold repair keeps the setup margin here too.
eco_round report_top_stage \
    [list repair_design -slew_margin [flow_setting TOP_SLEW_MARGIN] -max_wire_length [flow_setting TOP_MAX_WIRE]] \
    [dict create \
        constrain    read_top_constraints \
        setup_margin [flow_setting TOP_SETUP_MARGIN] \
        hold_margin  [flow_setting TOP_ECO_HOLD_MARGIN] \
        fill_cells   [flow_setting TOP_FILL_CELLS] \
        route_iters  [flow_setting TOP_ROUTE_ITERS]]
