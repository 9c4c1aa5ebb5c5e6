# =============================================================================
# repair_design.tcl
# Engine port buffers, ties, slew and capacitance repair
# =============================================================================

source flow/common.tcl

load_checkpoint [flow_setting FLOW_INPUT]
read_constraints
routing_layers
estimate_parasitics -placement

# Every switching port gets its own buffer.
buffer_ports

# The netlist has one tie cell of each kind, so each load gets its own.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

repair_design
estimate_parasitics -placement

check_macros
supply_connections
check_supplies
check_constraints
report_stage 4_2_repair_design
write_checkpoint [flow_setting FLOW_OUTPUT]
