# =============================================================================
# global_route.tcl
# Top-level global routing and repair on its parasitics
# =============================================================================

source flow/det_top/post_tree.tcl

load_top [flow_setting FLOW_INPUT]
set_propagated_clock [all_clocks]
read_top_constraints
set_global_routing_layer_adjustment M2-[flow_setting FLOW_MAX_LAYER] [flow_setting TOP_ROUTE_ADJUST]

set reports [flow_setting FLOW_REPORTS]

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
# The keep-out carries obstructions on M1 to M7, so no signal is routed
# there. Overflow left after the congestion iterations stops the stage.
global_route -congestion_iterations 50 \
    -congestion_report_file $reports/6_1_congestion.rpt \
    -verbose
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------
repair_design -slew_margin [flow_setting TOP_SLEW_MARGIN] -max_wire_length [flow_setting TOP_MAX_WIRE]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_design.rpt
estimate_parasitics -global_routing

# Setup with scan_en held low, hold with it free, as after the tree
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [flow_setting TOP_SETUP_MARGIN] -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [flow_setting TOP_HOLD_MARGIN] -setup_margin [flow_setting TOP_SETUP_MARGIN] \
    -max_buffer_percent 40

# Hold buffers load the scan-enable tree again, whose SE pins then read just
# over the slew limit once extracted (run T4), so the design rules are
# repaired last.
repair_design -slew_margin [flow_setting TOP_SLEW_MARGIN] -max_wire_length [flow_setting TOP_MAX_WIRE]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_timing.rpt
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The platform's technology LEF has no antenna rules, so the check finds
# nothing today. Any net that it does find is repaired with diodes.
if {[check_antennas -report_file $reports/6_1_antennas.rpt]} {
    repair_antennas -iterations 5
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    if {[check_antennas -report_file $reports/6_1_antennas_repaired.rpt]} {
        error "global_route: antenna violations left after repair"
    }
}

# -----------------------------------------------------------------------------
# Checks, checkpoint and reports
# -----------------------------------------------------------------------------
check_placement -verbose
supply_connections
check_macros
check_supplies
check_constraints
report_clock_tree 6_1_global_route
report_top_stage 6_1_global_route {overflow 0}
write_guides [file rootname [flow_setting FLOW_OUTPUT]].guide
write_checkpoint [flow_setting FLOW_OUTPUT]
