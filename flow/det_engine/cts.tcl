# =============================================================================
# cts.tcl
# Engine scan enable tree, clock tree and chains
# =============================================================================

source flow/det_engine/setup.tcl
source flow/scan_replace.tcl
source flow/scan_trace.tcl

load_engine [flow_setting FLOW_INPUT]
read_constraints
unset_case_analysis [get_ports scan_en]
routing_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# buffer_ports and repair_design skip an input under case analysis, so the
# placed engine still drives every SE pin straight from the port. The port
# gets its buffer here and repair_design builds the tree below it.
set scan_en_pin [[$block findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name scan_en_port_buffer -net_name scan_en_port \
    -location [list [expr {[$scan_en_pin xMin] / double($dbu)}] \
                    [expr {[$scan_en_pin yMax] / double($dbu) + 1.0}]]
repair_design
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well before the registers. Their clock pins leave the net for the
# build and are hung on the register tree afterwards.
set clock_net [$block findNet clk]
set macro_clock_pins {}
foreach inst [block_insts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
utl::info FLW 40 "cts: [llength $macro_clock_pins] macro clock pins held off the tree"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# A BUFx12 tree on M4 to M6. The four clock gates hold about 800 registers
# each beside 262 free ones. The builder gives the gates a tree of their own
# and delays it to the latency of the free registers.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Macros on the register tree
# -----------------------------------------------------------------------------
# Leaf buffers of the free branch: reached from clk through buffers alone
# and driving registers.
proc free_leaf_buffers {clock_net} {
    set leaves {}
    set queue [list $clock_net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend queue $output
            foreach load [$output getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves $inst
                    break
                }
            }
        }
    }
    return $leaves
}

# Each macro gets a buffer of its own beside its clock pins, a sibling of the
# nearest free leaf buffer, so it sees the registers' latency.
set leaves [free_leaf_buffers $clock_net]
if {![llength $leaves]} {
    error "cts: no leaf buffer drives the free registers"
}
set macro_pins [dict create]
foreach iterm $macro_clock_pins {
    dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {macro iterms} $macro_pins {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set source_net [[$nearest findITerm A] getNet]
    set name       "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
    set buffer     [odb::dbInst_create $block [$nearest getMaster] $name]
    set net        [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    # Beside the pin side, just outside the macro's halo
    set box [$macro getBBox]
    set side [expr {[$macro getOrient] eq "MY" ? [$box xMax] + 3 * $dbu : [$box xMin] - 4 * $dbu}]
    $buffer setLocation $side $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 41 [format "cts: %s clocked by %s beside %s (%.1f um away)" \
        [$macro getName] $name [$nearest getName] [expr {$best / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Scan chains along the tree
# -----------------------------------------------------------------------------
scan_restitch {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} *first_stage*
scan_plan_write [flow_setting FLOW_REPORTS]/scan_plan.stil scan_en

supply_connections
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
report_clock_tree 5_1_cts
check_macros
check_supplies
check_constraints
report_engine_stage 5_1_cts
write_checkpoint [flow_setting FLOW_OUTPUT]
