# =============================================================================
# repair_timing.tcl
# Engine setup repair at placement
# =============================================================================

source flow/common.tcl

load_checkpoint [flow_setting FLOW_INPUT]
read_constraints
routing_layers
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
estimate_parasitics -placement

check_macros
supply_connections
check_supplies
check_constraints
report_stage 4_3_repair_timing
write_checkpoint [flow_setting FLOW_OUTPUT]
