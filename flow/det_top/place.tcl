# =============================================================================
# place.tcl
# Top-level global placement, repair and legalization
# =============================================================================

source flow/det_top/setup.tcl
source flow/scan_replace.tcl

load_checkpoint [flow_setting FLOW_INPUT]
read_engine_views
read_constraints

# The flow times functional and scan paths in one run, so scan_en is released
# here and shift paths get their repairs. Each sign-off mode holds it again.
unset_case_analysis [get_ports scan_en]

set checkpoints [file dirname [flow_setting FLOW_OUTPUT]]

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# The top's own cells fill a small part of the free rows, so a target density
# of 0.6 keeps each unit near its pins and its engine instead of spreading it
# over the whole strip. Timing-driven placement stopped inside the resizer
# (RSZ-2008 on the llr_ready port buffer), so placement follows wire length
# and timing is repaired after it.
global_placement -density [flow_setting TOP_PLACE_DENSITY] -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Chains 16 to 18 hold the top's clk flops and chain 19 its hclk flops, each
# stitched in placement order. Three clk chains keep every top chain shorter
# than the engines' longest. None may end on a synchronizer's first stage.
scan_stitch clk  {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]} 5.0 *first_stage*
scan_stitch hclk {scan_in[19]} {scan_out[19]} 5.0 *first_stage*
# The placement order is kept for the floorplan check. The tree stage
# stitches again and writes the final plan, scan_plan.stil.
scan_plan_write [flow_setting FLOW_REPORTS]/scan_plan_placed.stil scan_en
write_checkpoint $checkpoints/4_1_global_place.odb

# -----------------------------------------------------------------------------
# Engine outputs
# -----------------------------------------------------------------------------
# Every engine output that reaches the top's cells gets a buffer one micron
# outside its pin. The engine then drives a single input within its port
# budget, and the repair below finds a standard cell at the head of each
# long net.
set block         [ord::get_db_block]
set dbu           [$block getDbUnitsPerMicron]
set output_master [[ord::get_db] findMaster [flow_setting TOP_ENGINE_OUTPUT_BUFFER]]
set offset        $dbu
set engine_outputs 0
foreach k {0 1 2 3} {
    set engine [$block findInst u_engine$k]
    set box    [$engine getBBox]
    foreach iterm [$engine getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net   [$iterm getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {![llength $loads] && ![llength [$net getBTerms]]} continue

        lassign [$iterm getAvgXY] found x y
        if {$x >= [$box xMax]} {
            incr x $offset
        } elseif {$x <= [$box xMin]} {
            incr x -$offset
        } elseif {$y <= [$box yMin]} {
            incr y -$offset
        } else {
            incr y $offset
        }
        set name   engine_output_$engine_outputs
        set buffer [odb::dbInst_create $block $output_master $name]
        set driven [odb::dbNet_create $block ${name}_net]
        foreach load $loads {
            $load disconnect
            $load connect $driven
        }
        foreach port [$net getBTerms] {
            $port disconnect
            $port connect $driven
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $driven
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr engine_outputs
    }
}
supply_connections
utl::info FLW 66 "place: $engine_outputs engine outputs buffered beside their pins"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# repair_design judges a net by its estimated slew alone. The estimate read
# 230 to 255 ps on engine outputs of 143 to 153 um, under the 320 ps limit,
# while extraction put such a net at 375 ps in run T5. Every repair of the
# top therefore also splits nets longer than TOP_MAX_WIRE.
estimate_parasitics -placement
repair_design -max_wire_length [flow_setting TOP_MAX_WIRE]
repair_timing -setup -setup_margin [flow_setting TOP_SETUP_MARGIN] -repair_tns 100
write_checkpoint $checkpoints/4_2_repair.odb

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
# Legalization without optimize_mirroring, which breaks ties between nets by
# their memory addresses, so two clean runs gave some cells other orientations.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Checks, checkpoint and reports
# -----------------------------------------------------------------------------
supply_connections
check_macros
check_supplies
check_constraints
report_stage 4_placed
write_checkpoint [flow_setting FLOW_OUTPUT]

set reports [flow_setting FLOW_REPORTS]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/4_placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_placed_electrical.rpt
utl::redirectFileBegin $reports/4_placed_cells.rpt
report_cell_usage -verbose
utl::redirectFileEnd

# Functional mode as sign-off times it, with scan_en held low again
set_case_analysis 0 [get_ports scan_en]
utl::redirectFileBegin $reports/4_placed_func.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
utl::redirectFileEnd
