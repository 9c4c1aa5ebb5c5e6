# =============================================================================
# global_place.tcl
# Engine global placement, scan chains and pins
# =============================================================================

source flow/common.tcl
source flow/scan_replace.tcl
source flow/det_engine/pins.tcl

load_checkpoint [flow_setting FLOW_INPUT]
read_constraints
routing_layers

set density [flow_setting ENGINE_PLACE_DENSITY]

# -----------------------------------------------------------------------------
# Placement without pins
# -----------------------------------------------------------------------------
# A rough first pass finds where the flops and the port logic want to be.
global_placement -skip_io -density $density -overflow 0.3

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Four chains on clk, each over a quarter of the flops from west to east.
scan_stitch clk [port_names {scan_in*}] [port_names {scan_out*}]
# The placement order is kept for the floorplan check. The tree stage
# stitches again and writes the final plan, scan_plan.stil.
scan_plan_write [flow_setting FLOW_REPORTS]/scan_plan_placed.stil scan_en

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
place_engine_pins 0

# -----------------------------------------------------------------------------
# Timing-driven placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $density
estimate_parasitics -placement

check_macros
supply_connections
check_supplies
check_constraints
report_stage 4_1_global_place
write_checkpoint [flow_setting FLOW_OUTPUT]
