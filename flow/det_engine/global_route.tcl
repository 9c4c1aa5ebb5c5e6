# =============================================================================
# global_route.tcl
# Engine global routing and repair on its parasitics
# =============================================================================

source flow/det_engine/setup.tcl

load_engine [flow_setting FLOW_INPUT]
set_propagated_clock [all_clocks]
read_engine_constraints
routing_layers
set_global_routing_layer_adjustment M2-[flow_setting FLOW_MAX_LAYER] [flow_setting ENGINE_ROUTE_ADJUST]

set reports [flow_setting FLOW_REPORTS]

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
# Any overflow left after the congestion iterations stops the stage.
global_route -congestion_iterations 50 \
    -congestion_report_file $reports/6_1_congestion.rpt \
    -verbose
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin [flow_setting ENGINE_SETUP_MARGIN] -repair_tns 100
repair_timing -hold -hold_margin [flow_setting ENGINE_HOLD_MARGIN] -setup_margin 0 \
    -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_timing.rpt
estimate_parasitics -global_routing

# Legalizing the repairs reroutes their neighbours, which took up to 45 ps
# from paths that had just been mended, so timing is repaired once more.
# Setup repair thins the scan enable tree, whose SE pins then broke the 320 ps
# slew limit, so the design rules are repaired last.
repair_timing -setup -setup_margin [flow_setting ENGINE_SETUP_MARGIN] -repair_tns 100
repair_timing -hold -hold_margin [flow_setting ENGINE_HOLD_MARGIN] -setup_margin 0 \
    -max_buffer_percent 40
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_final.rpt
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
check_placement -verbose
report_clock_tree 6_1_global_route
check_macros
supply_connections
check_supplies
check_constraints
report_engine_stage 6_1_global_route
write_guides [file rootname [flow_setting FLOW_OUTPUT]].guide
write_checkpoint [flow_setting FLOW_OUTPUT]
