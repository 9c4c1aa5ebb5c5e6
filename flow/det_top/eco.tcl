# =============================================================================
# eco.tcl
# Top-level repair and incremental routing after routing
# =============================================================================

source flow/det_top/post_tree.tcl
source flow/eco.tcl

# -----------------------------------------------------------------------------
# Flat port references
# -----------------------------------------------------------------------------
# Offsets of the flat design's port reference pins from this session's, one
# list of corners a clock, in seconds. Each corner is a session of its own,
# side by side, on this round's netlist and extraction and the engine's.
proc top_flat_references {corners here spef} {
    set base [file rootname $spef]
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical ${base}_flat.v

    set pins [dict create]
    dict for {clock pin} $here {
        dict set pins $clock [get_full_name $pin]
    }
    # The routed engine's final netlist and extraction lie beside its views
    set engine [file dirname [flow_setting ENGINE_VIEWS]]/6_final
    foreach file [list $engine.v $engine.spef] {
        if {![file readable $file]} {
            error "eco: flat port references need the routed engine's $file"
        }
    }
    set jobs {}
    foreach corner $corners {
        set output ${base}_flat_$corner.txt
        file delete $output
        set command [list env KIT_DIR=[flow_setting KIT_DIR] FLOW_CORNERS=$corner \
            REFERENCE_ENGINE_NETLIST=$engine.v REFERENCE_ENGINE_SPEF=$engine.spef \
            REFERENCE_TOP_NETLIST=${base}_flat.v REFERENCE_TOP_SPEF=$spef \
            REFERENCE_SDC=[flow_setting FLOW_SDC] REFERENCE_PINS=$pins REFERENCE_OUTPUT=$output \
            sta -no_init -no_splash -exit -threads 1 flow/eco_flat_reference.tcl]
        lappend jobs [open [list | sh -c "[join [lmap word $command {format '%s' $word}]] > [file rootname $output].log 2>&1"] r]
    }
    foreach job $jobs {
        close $job
    }

    set offsets [dict create]
    foreach corner $corners {
        set channel [open ${base}_flat_$corner.txt]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        if {[llength $lines] != [dict size $here]} {
            error "eco: the flat $corner session gave [llength $lines] reference pins, this session [dict size $here]"
        }
        foreach line $lines {
            lassign $line clock name offset
            dict lappend offsets $clock $offset
        }
    }
    return $offsets
}

load_top [flow_setting FLOW_INPUT]
set_propagated_clock [all_clocks]
read_top_constraints

# A hold buffer on llr_ready cost that port's path its setup in an earlier
# round, so hold repair keeps the setup margin here too.
eco_round report_top_stage \
    [list repair_design -slew_margin [flow_setting TOP_SLEW_MARGIN] -max_wire_length [flow_setting TOP_MAX_WIRE]] \
    [dict create \
        constrain    read_top_constraints \
        setup_margin [flow_setting TOP_SETUP_MARGIN] \
        hold_margin  [flow_setting TOP_ECO_HOLD_MARGIN] \
        fill_cells   [flow_setting TOP_FILL_CELLS] \
        route_iters  [flow_setting TOP_ROUTE_ITERS] \
        flat_reference top_flat_references]
