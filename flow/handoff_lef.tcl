# =============================================================================
# handoff_lef.tcl
# Hand-off abstracts read in OpenROAD
# =============================================================================

set kit     $::env(KIT_DIR)
set handoff $::env(HANDOFF)
set record  $::env(HANDOFF_RECORD)

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $handoff/lef/det_engine.lef
read_lef $handoff/lef/det_top.lef

# Signal ports of a module in the hand-off netlist, one name per bit
proc netlist_ports {design} {
    set channel [open $::handoff/netlist/$design.v]
    set netlist [read $channel]
    close $channel
    if {![regexp "(?:^|\n)module $design\\M.*?\nendmodule" $netlist module]} {
        error "handoff: netlist/$design.v has no module $design"
    }
    set names {}
    foreach {line direction range msb lsb name} [regexp -all -inline -line \
            {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $module] {
        if {$range eq ""} {
            lappend names $name
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend names "$name\[$bit\]"
        }
    }
    return $names
}

# True if the boxes cover the rectangle, by a grid on their own edges
proc covered {boxes x0 y0 x1 y1} {
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    set inside {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
        lappend inside $box
        lappend xs [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]
        lappend ys [expr {max($by0, $y0)}] [expr {min($by1, $y1)}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set hit 0
            foreach box $inside {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                return 0
            }
        }
    }
    return 1
}

# -----------------------------------------------------------------------------
# Pins, supply pins and obstructions
# -----------------------------------------------------------------------------
# The engine routes on M1 to M6 with its supply pins on M6, the top on M1 to
# M7 with its supply pins on M9. The top's keep-out is the north-east fifth
# of the width by a third of the height.
set plan {
    det_engine {layers {M1 M2 M3 M4 M5 M6} supply M6 keepout {}}
    det_top    {layers {M1 M2 M3 M4 M5 M6 M7} supply M9 keepout {0.8 0.6666667}}
}

set summaries {}
foreach design {det_engine det_top} {
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "handoff: lef/$design.lef defines no macro $design"
    }
    set width  [$master getWidth]
    set height [$master getHeight]

    set signal {}
    set supply {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [[$box getTechLayer] getName]
            }
        }
        if {![llength $boxes]} {
            error "handoff: pin [$mterm getName] of $design has no shape"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {[dict get $plan $design supply] ni $boxes} {
                error "handoff: supply pin [$mterm getName] of $design has no shape on [dict get $plan $design supply]"
            }
            lappend supply "[$mterm getName] [$mterm getSigType]"
        } else {
            lappend signal [$mterm getName]
        }
    }
    if {[lsearch -glob $supply "* POWER"] < 0 || [lsearch -glob $supply "* GROUND"] < 0} {
        error "handoff: $design has supply pins {$supply}, not one of each kind"
    }

    set ports [netlist_ports $design]
    set missing [lmap port $ports {if {$port in $signal} continue; set port}]
    set extra   [lmap pin $signal {if {$pin in $ports} continue; set pin}]
    if {[llength $missing] || [llength $extra]} {
        error "handoff: $design pins differ from its netlist, missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
    }

    set obstructions {}
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach layer [dict get $plan $design layers] {
        if {![dict exists $obstructions $layer]} {
            error "handoff: $design has no obstruction on $layer"
        }
    }
    if {[llength [dict get $plan $design keepout]]} {
        lassign [dict get $plan $design keepout] fraction_x fraction_y
        set keepout [list [expr {round($width * $fraction_x)}] [expr {round($height * $fraction_y)}] $width $height]
        foreach layer [dict get $plan $design layers] {
            if {![covered [dict get $obstructions $layer] {*}$keepout]} {
                error "handoff: the obstructions of $design on $layer leave part of the keep-out {$keepout} open"
            }
        }
    }
    dict for {layer boxes} $obstructions {
        if {![covered $boxes 0 0 $width $height]} {
            error "handoff: the obstructions of $design on $layer leave part of the outline open"
        }
    }

    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    lappend summaries [format "%s abstract: %.3f by %.3f um, %d signal pins as in its netlist, supply pins %s on %s, obstructions on %s%s" \
        $design [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $signal] \
        [join [lmap pin $supply {lindex $pin 0}] " and "] [dict get $plan $design supply] \
        [join [lsort [dict keys $obstructions]] " "] \
        [expr {[llength [dict get $plan $design keepout]] ? ", the keep-out blocked on [lindex [dict get $plan $design layers] 0] to [lindex [dict get $plan $design layers] end]" : ""}]]
}

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
set channel [open $record w]
foreach summary $summaries {
    puts $channel "OpenROAD $summary"
    puts $summary
}
close $channel
