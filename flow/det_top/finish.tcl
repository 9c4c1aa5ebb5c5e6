# =============================================================================
# finish.tcl
# Top-level final database, netlist, parasitics and timing
# =============================================================================

source flow/det_top/post_tree.tcl

load_top [flow_setting FLOW_INPUT]

set output [flow_setting FLOW_OUTPUT]
set base   [file rootname $output]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
supply_connections
check_supplies
check_grid
check_macros

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_checkpoint $output
write_def $base.def.partial
file rename -force $base.def.partial $base.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $base.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The platform has one extraction rule set, used for both corners. It gives
# M8 and M9 no resistance, so they get the extraction rules' values for the
# grid.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [flow_setting KIT_DIR]/rcx_patterns.rules
write_spef $base.spef
foreach corner [flow_setting FLOW_CORNERS] {
    read_spef -corner $corner $base.spef
}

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
