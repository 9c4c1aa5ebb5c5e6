# =============================================================================
# finish.tcl
# Top-level final database, netlist, parasitics and timing
# =============================================================================

source flow/det_top/post_tree.tcl

load_top [flow_setting FLOW_INPUT]

set output [flow_setting FLOW_OUTPUT]

# -----------------------------------------------------------------------------
# Final database, DEF, netlist and parasitics
# -----------------------------------------------------------------------------
write_final $output

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------
# The functional mode as sign-off reads it, with scan_en held at 0
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
check_constraints
report_clock_tree 6_final
report_chains 6_final
report_top_stage 6_final

set reports [flow_setting FLOW_REPORTS]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_final_hold.rpt
