# =============================================================================
# pins.tcl
# Engine pin sides and pin placement
# =============================================================================

# Port names of the block that match any of the patterns, in bit order
proc port_names {patterns} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $patterns"
    }
    return [lsort -dictionary $names]
}

# Edge intervals in um that a macro covers on the given side, for -exclude
proc macro_intervals {side} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set halo  [expr {2.0 * $dbu}]
    set found {}
    foreach inst [block_insts] {
        set box [$inst getBBox]
        switch $side {
            left   { set touches [expr {[$box xMin] - [$die xMin] < 4 * $dbu}] }
            right  { set touches [expr {[$die xMax] - [$box xMax] < 4 * $dbu}] }
        }
        if {$touches} {
            set low  [expr {([$box yMin] - $halo) / double($dbu)}]
            set high [expr {([$box yMax] + $halo) / double($dbu)}]
            lappend found "$side:[format %.3f $low]-[format %.3f $high]"
        }
    }
    return $found
}

# Lanes and levels come in on the west edge beside the sample banks (busy goes
# back to the input stage there), LLR words
# leave on the east edge beside the forward-metric store, and clock, reset and
# scan stay on the south edge. Buses keep their bit order. The bus groups are
# kept in the database, so only the floorplan makes them.
proc place_engine_pins {make_groups} {
    set west  [port_names {lane_valid lane_last lane_data* levels* busy}]
    set east  [port_names {llr_room out_*}]
    set south [port_names {clk rst_n scan_en scan_in* scan_out*}]

    set_io_pin_constraint -pin_names $west  -region left:*
    set_io_pin_constraint -pin_names $east  -region right:*
    set_io_pin_constraint -pin_names $south -region bottom:*
    if {$make_groups} {
        foreach bus {lane_data* levels* out_data* out_position* scan_in* scan_out*} {
            set_io_pin_constraint -group -order -pin_names [port_names [list $bus]]
        }
    }

    set excludes {}
    foreach side {left right} {
        foreach interval [macro_intervals $side] {
            lappend excludes -exclude $interval
        }
    }
    place_pins -hor_layers [flow_setting ENGINE_PIN_LAYER_H] \
        -ver_layers [flow_setting ENGINE_PIN_LAYER_V] \
        -min_distance 2 -min_distance_in_tracks {*}$excludes
}
