# =============================================================================
# eco_reference.tcl
# Port reference pins of one corner
# =============================================================================

# A sign-off view holds one corner and reads the SDC after the extraction.
# This session does the same and lists the register clock pin that each
# clock's port delays count from, one line per clock.
switch $::env(FLOW_DESIGN) {
    det_top {
        source flow/det_top/post_tree.tcl
        load_top [flow_setting REFERENCE_DB]
    }
    det_engine {
        source flow/det_engine/setup.tcl
        load_engine [flow_setting REFERENCE_DB]
    }
}

# Extraction first, then the SDC
read_spef -corner [flow_setting FLOW_CORNERS] [flow_setting REFERENCE_SPEF]
set ::clock_tree_built 1
array unset ::clock_arrival::chosen
read_constraints

set output [open [flow_setting REFERENCE_OUTPUT].partial w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    puts $output [list $clock [get_full_name $::clock_arrival::chosen($key)]]
}
close $output
file rename -force [flow_setting REFERENCE_OUTPUT].partial [flow_setting REFERENCE_OUTPUT]
