# =============================================================================
# common.tcl
# Kit loading, checkpoints and stage checks for OpenROAD
# =============================================================================

proc flow_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "flow: $name is not set"
    }
    return $default
}

set_thread_count [flow_setting FLOW_THREADS]
set ::flow_start [clock seconds]

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
# Liberty by corner: slow sets setup, fast sets hold. The SRAMs have a typical
# view only, which is read once for every corner.
proc corner_libs {corner} {
    set kit  [flow_setting KIT_DIR]
    set code [dict get {slow SS fast FF} $corner]
    set libs {}
    foreach tag {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend libs $kit/lib/NLDM/asap7sc7p5t_[format $group $tag $code]
        }
    }
    return $libs
}

proc load_kit {} {
    set kit [flow_setting KIT_DIR]
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro [flow_setting FLOW_MACROS] {
        read_lef $kit/lef/$macro.lef
    }

    set corners [flow_setting FLOW_CORNERS "slow fast"]
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    # The macros have a typical view only, so every corner reads the same
    # one, derated in the SDC.
    foreach corner $corners {
        foreach macro [flow_setting FLOW_MACROS] {
            read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
        }
    }
    source $kit/liberty_suppressions.tcl
}

# Tiny cells congest the pins, and DFFHQx4 has no scan twin. The resizer
# takes this once a design is linked.
proc dont_use_cells {} {
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQx4*}]
}

proc load_checkpoint {path} {
    load_kit
    read_db $path
    dont_use_cells
    source [flow_setting KIT_DIR]/setRC.tcl
}

proc write_checkpoint {path} {
    file mkdir [file dirname $path]
    write_db $path.partial
    file rename -force $path.partial $path
    utl::info FLW 10 "checkpoint [file tail $path] written after [expr {[clock seconds] - $::flow_start}] s"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Any warning while the SDC is read (an object that matches nothing, most
# often) stops the stage.
proc read_constraints {} {
    set sdc [flow_setting FLOW_SDC]
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "flow: $sdc: $message"
    }
    set warnings [regexp -all -inline -line {^.*\[WARNING [A-Z]+-[0-9]+\].*$} $log]
    if {[llength $warnings]} {
        error "flow: $sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# check_setup finds unconstrained endpoints, unclocked registers, loops and
# the like. Any finding stops the stage.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    if {[regexp -line {^Warning: .*$} $log finding]} {
        error "flow: check_setup: $finding"
    }
    utl::info FLW 11 "constraints: check_setup clean"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
proc block_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Every macro is placed and fixed, on the manufacturing grid, inside the
# core, and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set grid  [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core  [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [block_insts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
            continue
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "flow: illegal macros: [join $faults {; }]"
    }
    utl::info FLW 12 "macros: [llength $boxes] placed legally"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net of its own kind.
proc check_supplies {} {
    set faults 0
    set first ""
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr faults
                if {$first eq ""} {
                    set first "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$faults} {
        error "flow: $faults supply pins unconnected, first $first"
    }
    utl::info FLW 13 "supplies: every supply pin connected"
}

# The grid reaches every supply pin (after the power grid stage).
proc check_grid {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file [flow_setting FLOW_REPORTS]/grid_$net.rpt
    }
    utl::info FLW 14 "grid: VDD and VSS connected to every instance"
}

proc supply_connections {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc report_stage {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set slvt  0
    set taps  0
    set area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {[string match TAPCELL* [$master getName]]} {
            incr taps
            set area [expr {$area + $size}]
        } else {
            incr cells
            set area [expr {$area + $size}]
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

    set path [flow_setting FLOW_REPORTS]/$stage.rpt
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts $channel "# Generated by flow/common.tcl, stage $stage"
    puts $channel [format "cells %d (taps %d more), SLVT %.1f%%" $cells $taps [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $channel [format "cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%% outside the macros" \
        $area $macro_area $core_area [expr {100.0 * $area / ($core_area - $macro_area)}]]
    puts $channel "run time [expr {[clock seconds] - $::flow_start}] s"
    close $channel
    utl::redirectFileAppendBegin $path
    report_tns
    report_wns
    report_worst_slack -max
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    utl::redirectFileEnd
}
# pdngen cuts the landing of every macro via to the SRAM rail under it, on
# ASAP7's M4 0.096 um tall and 0.048 um where it clips a rail. Both are even
# multiples of the minimum width, which rule M4.W.3 forbids wherever the
# rail is not drawn (a hardened engine seen from the top), and anything
# wider than the rail bends it. Each such via is replaced by one cut under
# a landing three minimum widths tall, centred on the rail, so that it lies
# inside the rail and is legal alone.
proc fit_via_landings {lower_name cut_name upper_name} {
    set block   [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set tech    [ord::get_db_tech]
    set lower   [$tech findLayer $lower_name]
    set cut     [$tech findLayer $cut_name]
    set upper   [$tech findLayer $upper_name]
    set minimum [$lower getWidth]

    # Supply rails of the macros on the lower layer, by net
    set rails [dict create VDD {} VSS {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set bbox   [$inst getBBox]
        set orient [$inst getOrient]
        if {$orient ni {R0 MY MX R180}} {
            error "pdn: [$inst getName] stands in $orient"
        }
        foreach name {VDD VSS} {
            set mterm [$master findMTerm $name]
            if {$mterm eq "NULL"} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $lower} continue
                    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                    if {$orient in {MY R180}} {
                        lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
                    }
                    if {$orient in {MX R180}} {
                        lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
                    }
                    dict lappend rails $name [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] \
                                                   [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]]
                }
            }
        }
    }

    set fitted 0
    set vias [dict create]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            set replace {}
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
                lassign [$box getViaXY] x y
                foreach shape [[$box getBlockVia] getBoxes] {
                    if {[$shape getTechLayer] ne $lower} continue
                    set height [expr {[$shape yMax] - [$shape yMin]}]
                    if {$height % $minimum} {
                        error "pdn: a $lower_name via landing of [expr {$height / double($dbu)}] um on $name is no multiple of the minimum width"
                    }
                    if {($height / $minimum) % 2} continue
                    set x1 [expr {$x + [$shape xMin]}]
                    set y1 [expr {$y + [$shape yMin]}]
                    set x2 [expr {$x + [$shape xMax]}]
                    set y2 [expr {$y + [$shape yMax]}]
                    set rail {}
                    foreach candidate [dict get $rails $name] {
                        lassign $candidate rx1 ry1 rx2 ry2
                        if {$rx1 <= $x1 && $x2 <= $rx2 && $ry1 <= $y1 && $y2 <= $ry2} {
                            set rail $candidate
                        }
                    }
                    if {$rail eq ""} {
                        error "pdn: a $lower_name via landing on $name at [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] lies on no macro rail"
                    }
                    lappend replace [list $box [expr {($x1 + $x2) / 2}] [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}] \
                        [expr {$x2 - $x1}] [$box getWireShapeType]]
                }
            }
            foreach item $replace {
                lassign $item box x y width shape_type
                set key $width
                if {![dict exists $vias $key]} {
                    set via [odb::dbVia_create $block ${lower_name}_${upper_name}_landing_$width]
                    set half_x [expr {$width / 2}]
                    set half_landing [expr {3 * $minimum / 2}]
                    set half_cut [expr {$minimum / 2}]
                    odb::dbBox_create $via $lower -$half_x -$half_landing $half_x $half_landing
                    odb::dbBox_create $via $cut   -$half_x -$half_cut     $half_x $half_cut
                    odb::dbBox_create $via $upper -$half_x -$half_landing $half_x $half_landing
                    dict set vias $key $via
                }
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire [dict get $vias $key] $x $y $shape_type
                incr fitted
            }
        }
    }
    utl::info FLW 24 "pdn: $fitted $lower_name to $upper_name vias fitted inside their macro rails"
}


# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
proc routing_layers {} {
    set top [flow_setting FLOW_MAX_LAYER]
    set_routing_layers -signal M2-$top -clock M4-$top
}

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches. The platform has one extraction rule set, used for both
# corners. It gives M8 and M9 no resistance, so they get the extraction
# rules' values.
proc write_final {output} {
    set base [file rootname $output]

    supply_connections
    check_supplies
    check_grid
    check_macros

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

    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [flow_setting KIT_DIR]/rcx_patterns.rules
    write_spef $base.spef
    foreach corner [flow_setting FLOW_CORNERS] {
        read_spef -corner $corner $base.spef
    }
}
