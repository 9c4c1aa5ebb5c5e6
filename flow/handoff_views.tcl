# =============================================================================
# handoff_views.tcl
# Abstract, constraints or timing model of a final database
# =============================================================================

source flow/common.tcl

set design [flow_setting HANDOFF_DESIGN]
set view   [flow_setting HANDOFF_VIEW]
set output [flow_setting HANDOFF_OUTPUT]
file mkdir [file dirname $output]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Rectangles of an outline less some boxes, all in microns
proc outline_less {outline boxes} {
    set pieces [list $outline]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set left {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} {
                lappend left $piece
                continue
            }
            set cx0 [expr {max($bx0, $x0)}]
            set cy0 [expr {max($by0, $y0)}]
            set cx1 [expr {min($bx1, $x1)}]
            set cy1 [expr {min($by1, $y1)}]
            if {$cy0 > $y0} { lappend left [list $x0 $y0 $x1 $cy0] }
            if {$cy1 < $y1} { lappend left [list $x0 $cy1 $x1 $y1] }
            if {$cx0 > $x0} { lappend left [list $x0 $cy0 $cx0 $cy1] }
            if {$cx1 < $x1} { lappend left [list $cx1 $cy0 $x1 $cy1] }
        }
        set pieces $left
    }
    return $pieces
}

# write_abstract_lef bloats each occupied layer to the extent of its shapes,
# which left the engine's M1 to M6 open along 1 um of its north edge. Every
# occupied layer is therefore blocked over the whole outline, less the
# floorplan's routing obstructions on that layer (the top's keep-out on M1
# to M7) and, on layers that route nothing, less its placement blockages.
if {$view eq "lef"} {
    read_db [flow_setting HANDOFF_DB]
    write_abstract_lef -bloat_occupied_layers $output.written

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set outline [list 0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    set origin_x [$die xMin]
    set origin_y [$die yMin]
    proc microns {box} {
        list [expr {double([$box xMin] - $::origin_x) / $::dbu}] [expr {double([$box yMin] - $::origin_y) / $::dbu}] \
             [expr {double([$box xMax] - $::origin_x) / $::dbu}] [expr {double([$box yMax] - $::origin_y) / $::dbu}]
    }

    set routing_open [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend routing_open [[$box getTechLayer] getName] [microns $box]
    }
    set placement_open {}
    foreach blockage [$block getBlockages] {
        lappend placement_open [microns [$blockage getBBox]]
    }

    set channel [open $output.written]
    set lines [split [read $channel] "\n"]
    close $channel
    set written {}
    set inside 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend written $line
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {[dict exists $routing_open $layer]} {
                set open [dict get $routing_open $layer]
            } elseif {[$tech_layer getRoutingLevel] == 0} {
                set open $placement_open
            } else {
                set open {}
            }
            foreach piece [outline_less $outline $open] {
                set numbers [lmap value $piece {regsub {\.?0+$} [format %.4f $value] {}}]
                lappend written "     RECT  [join $numbers { }] ;"
            }
            continue
        } elseif {$inside && [regexp {^\s*RECT\s} $line]} {
            continue
        }
        lappend written $line
    }
    set channel [open $output.partial w]
    puts -nonewline $channel [join $written "\n"]
    close $channel
    file delete $output.written
    file rename -force $output.partial $output
    exit
}

# -----------------------------------------------------------------------------
# Design, engine views and parasitics
# -----------------------------------------------------------------------------
# The session loads exactly the corners named. A timing model is written with
# one corner loaded, because with several every model gets the slow
# clock-to-output.
load_kit
read_db [flow_setting HANDOFF_DB]

set corners    [flow_setting FLOW_CORNERS]
set block_libs [expr {[info exists ::env(HANDOFF_BLOCK_LIBS)] ? $::env(HANDOFF_BLOCK_LIBS) : {}}]
foreach corner $corners spef [flow_setting HANDOFF_SPEF] lib $block_libs {
    if {$lib ne ""} {
        read_liberty -corner $corner $lib
    }
    read_spef -corner $corner $spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets are resolved against the final clock tree, with both
# corners loaded, so the SDC sources nothing and names no file.
if {$view eq "sdc"} {
    set ::clock_tree_built 1
    read_constraints
    write_sdc -no_timestamp $output.written

    set channel [open $output.written]
    set body [read $channel]
    close $channel
    file delete $output.written

    set source [flow_setting FLOW_SDC]
    set channel [open $output.partial w]
    puts $channel "# [string repeat = 77]"
    puts $channel "# [file tail $output]"
    puts $channel "# Generated by flow/handoff_views.tcl, do not edit"
    puts $channel "# [string repeat = 77]"
    puts $channel ""
    puts $channel "# Written by write_sdc on the final database from"
    puts $channel "# $source, which gives the reasons for its exceptions."
    puts $channel "# Every port delay counts from the register that the clock tree puts"
    puts $channel "# nearest the mean arrival at both corners."
    puts $channel "set_units -time ps -capacitance fF"
    puts $channel ""
    puts -nonewline $channel $body
    close $channel
    file rename -force $output.partial $output
    exit
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# write_timing_model counts a port's driving cell into every arc (about 25 ps
# on the clock port), so the model is written from the hand-off SDC with its
# drivers and loads left out.
set timing_sdc $output.timing.sdc
set channel [open [flow_setting FLOW_SDC]]
set kept {}
foreach line [split [read $channel] "\n"] {
    if {![regexp {^set_(driving_cell|load) } $line]} {
        lappend kept $line
    }
}
close $channel
if {[regexp {set_(driving_cell|load)} [join $kept "\n"]]} {
    error "handoff: [flow_setting FLOW_SDC] sets a driver or load that the filter missed"
}
set channel [open $timing_sdc w]
puts $channel [join $kept "\n"]
close $channel

set ::env(FLOW_SDC) $timing_sdc
read_constraints
file delete $timing_sdc

# The model carries nominal delays and no source latency, because the level
# above derates it like any other cell.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

set library [flow_setting HANDOFF_LIBRARY]
write_timing_model -library_name $library -cell_name $design $output.partial
file rename -force $output.partial $output
