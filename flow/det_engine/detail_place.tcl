# =============================================================================
# detail_place.tcl
# Engine detailed placement
# =============================================================================

source flow/common.tcl

load_checkpoint [flow_setting FLOW_INPUT]
read_constraints
routing_layers

# Legalization without optimize_mirroring, which breaks ties between nets by
# their memory addresses, so two clean runs gave some cells other orientations.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
supply_connections
check_supplies
check_grid
check_constraints
report_stage 4_placed
write_checkpoint [flow_setting FLOW_OUTPUT]
