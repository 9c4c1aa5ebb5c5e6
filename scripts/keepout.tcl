# =============================================================================
# keepout.tcl
# Port pins and signal wires against the keep-out
# =============================================================================

# The floorplan check covers cells, rows, grid shapes and obstructions in the
# north-east keep-out. This adds the ports and the routed signal wires.
set keepout_x [expr {4.0 / 5}]
set keepout_y [expr {2.0 / 3}]

proc fail {message} {
    puts "FAIL keepout: $message"
    exit 1
}

if {[catch {
    foreach name {KEEPOUT_DB KEEPOUT_SOURCE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    set database $::env(KEEPOUT_DB)
    set source   $::env(KEEPOUT_SOURCE)
    if {$source ni {final placed}} {
        error "KEEPOUT_SOURCE is $source, not final or placed"
    }
    if {![file readable $database]} {
        error "cannot read $database"
    }
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne "det_top"} {
        error "$database holds no det_top"
    }
} message]} {
    fail $message
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0  [expr {round([$die xMin] + $keepout_x * [$die dx])}]
set y0  [expr {round([$die yMin] + $keepout_y * [$die dy])}]
set x1  [$die xMax]
set y1  [$die yMax]

proc inside {x_min y_min x_max y_max} {
    expr {$x_max > $::x0 && $x_min < $::x1 && $y_max > $::y0 && $y_min < $::y1}
}

proc supply {net} {
    expr {[$net getSigType] in {POWER GROUND}}
}

set failures 0
set region [format "x from %.2f um, y from %.2f um" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]

# -----------------------------------------------------------------------------
# Port pins
# -----------------------------------------------------------------------------
set ports 0
set found {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend found [$bterm getName]
            }
        }
    }
}
if {!$ports} {
    fail "$database has no signal port"
}
set found [lsort -unique $found]
puts [format "%s keepout_pins: %d of %d signal ports inside the keep-out (%s) %s" \
    [expr {[llength $found] ? "FAIL" : "PASS"}] [llength $found] $ports $region [lrange $found 0 4]]
incr failures [expr {[llength $found] > 0}]

# -----------------------------------------------------------------------------
# Signal wires
# -----------------------------------------------------------------------------
set routed 0
set shapes 0
set found {}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[supply $net]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr shapes
            if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend found "[$net getName] special wire on [[$box getTechLayer] getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            incr shapes
            if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend found "[$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {!$routed && $source eq "final"} {
    fail "$database holds no routed signal net"
}
set note [expr {$routed ? "" : "(placed database, nothing routed yet)"}]
puts [format "%s keepout_wires: %d routed signal nets, %d shapes, %d inside the keep-out %s %s" \
    [expr {[llength $found] ? "FAIL" : "PASS"}] $routed $shapes [llength $found] [lrange $found 0 4] $note]
incr failures [expr {[llength $found] > 0}]

exit [expr {$failures > 0}]
