# =============================================================================
# detail_route.tcl
# Engine fill and detailed routing
# =============================================================================

source flow/det_engine/setup.tcl

load_engine [flow_setting FLOW_INPUT]
routing_layers

set reports [flow_setting FLOW_REPORTS]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Every free site is filled before routing, so the router sees the fill and
# the decaps and leaves no spacing error against them. The taps stay. Each
# threshold flavor needs fill of its own implant, so every fill cell is
# taken in all three.
set fill_cells {}
foreach cell [flow_setting ENGINE_FILL_CELLS] {
    foreach flavor {L R SL} {
        lappend fill_cells [regsub {_[A-Z]+$} $cell _$flavor]
    }
}
filler_placement $fill_cells
check_placement -verbose
supply_connections
check_supplies

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
set drc_report $reports/6_2_route_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -droute_end_iter [flow_setting ENGINE_ROUTE_ITERS] \
    -drc_report_iter_step 10 \
    -verbose 1

check_antennas -report_file $reports/6_2_antennas.rpt

# A database with violations is kept under another name for inspection and
# stops the flow.
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set output [flow_setting FLOW_OUTPUT]
if {$violations} {
    write_checkpoint [file rootname $output]_failed.odb
    error "detail_route: $violations routing violations left, see $drc_report"
}
utl::info FLW 50 "detail_route: no routing violations"

report_design_area
write_checkpoint $output
