# =============================================================================
# pdn.tcl
# Top-level power grid from the rails to the bumps
# =============================================================================

source flow/det_top/setup.tcl

load_checkpoint [flow_setting FLOW_INPUT]
read_engine_views
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

supply_connections
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Rails and M5 and M6 straps follow the platform's block grid. M7 runs over
# the engines to reach their M6 supply pins. M8 and M9 carry the bump current
# across the whole die, the keep-out included. Their VDD straps are centred
# on multiples of 8 um from the die origin and their VSS straps 4 um further
# on, the pattern that the floorplan's bump array is laid out on. Only the
# M9 straps reach the die's edge, where they end in the supply pins.
set mesh_width  1.6
set mesh_pitch  8.0
set core_box    [$block getCoreArea]

# The first strap from the core's edge, on the 4 um pattern, and its net
proc mesh_start {core_edge} {
    set half  [expr {$::mesh_pitch / 2}]
    set first [expr {ceil(($core_edge + $::mesh_width / 2) / $half) * $half}]
    set net   [expr {fmod($first, $::mesh_pitch) == 0 ? "POWER" : "GROUND"}]
    return [list [expr {$first - $core_edge}] $net]
}
lassign [mesh_start [expr {[$core_box xMin] / double($dbu)}]] mesh_offset_x mesh_start_x
lassign [mesh_start [expr {[$core_box yMin] / double($dbu)}]] mesh_offset_y mesh_start_y

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset_y -starts_with $mesh_start_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset_x -starts_with $mesh_start_x -extend_to_boundary

# Cut pitches keep the via arrays inside the deck's cut spacing on V6 to V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Engines
# -----------------------------------------------------------------------------
# Each engine brings its own grid with supply pins on M6. The core's M7
# straps cross it, so only the M6 to M7 vias are added here.
define_pdn_grid -name engine -macro -cells det_engine -grid_over_boundary
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

# -----------------------------------------------------------------------------
# Reorder banks
# -----------------------------------------------------------------------------
# The banks' supply pins run across them on M4. The core's M5 straps every
# 5.4 um left 3.15% of static drop at a bank (run T4), so each bank gets its
# own M5 straps every 0.72 um, joined to the core's M6 straps above.
define_pdn_grid -name bank -macro -cells fakeram7_64x21 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid bank -layer M5 -width 0.216 -spacing 0.072 -pitch 0.72 -offset 0.30
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Bank via landings
# -----------------------------------------------------------------------------
fit_via_landings M4 V4 M5

# -----------------------------------------------------------------------------
# Bump feed points
# -----------------------------------------------------------------------------
# Every feed point of the bump array must land on an M9 strap of its net.
set m9 [[ord::get_db_tech] findLayer M9]
set straps [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
                dict lappend straps $net [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}

set bump_file [open [flow_setting TOP_BUMPS]]
while {[gets $bump_file line] >= 0} {
    lassign $line net bump_x bump_y x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach box [dict get $straps $net] {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "pdn: feed point $line is off the M9 straps of $net"
    }
}
close $bump_file

# -----------------------------------------------------------------------------
# Checks and checkpoint
# -----------------------------------------------------------------------------
check_macros
check_supplies
check_grid
report_stage 3_pdn
write_checkpoint [flow_setting FLOW_OUTPUT]
