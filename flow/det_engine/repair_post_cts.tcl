# =============================================================================
# repair_post_cts.tcl
# Engine setup and hold repair on the built tree
# =============================================================================

source flow/det_engine/setup.tcl

load_engine [flow_setting FLOW_INPUT]
set_propagated_clock [all_clocks]
read_engine_constraints
routing_layers
estimate_parasitics -placement

report_clock_tree 5_2_before_repair

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Setup at the slow corner first, then hold at both. The hold margin covers
# the few ps that hold loses when the top times the engine flat.
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin [flow_setting ENGINE_SETUP_MARGIN] -repair_tns 100
repair_timing -hold -hold_margin [flow_setting ENGINE_HOLD_MARGIN] -setup_margin 0 \
    -max_buffer_percent 40

# Setup repair thins the scan enable tree until its SE pins break the slew
# limit, so the design rules are repaired again.
repair_design
estimate_parasitics -placement

# Legalization without optimize_mirroring, which breaks ties between nets by
# their memory addresses, so two clean runs gave some cells other orientations.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
report_clock_tree 5_2_cts_repair
check_macros
supply_connections
check_supplies
check_constraints
report_engine_stage 5_2_cts_repair
write_checkpoint [flow_setting FLOW_OUTPUT]
