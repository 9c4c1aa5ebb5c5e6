# =============================================================================
# floorplan.tcl
# Engine outline, scan flops, macros, pins and taps
# =============================================================================

source flow/common.tcl
source flow/scan_replace.tcl
source flow/det_engine/pins.tcl

load_kit
read_verilog [flow_setting FLOW_NETLIST]
link_design [flow_setting FLOW_DESIGN]
dont_use_cells
source [flow_setting KIT_DIR]/setRC.tcl
read_constraints

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
scan_replace scan_en

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The core holds the standard cells at the planned utilization plus the
# macros. Its height is set by the two register files stacked on the east
# edge, and its width by the frozen netlist's cell area after scan, rounded
# to the M5 strap pitch.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {[flow_setting ENGINE_UTILIZATION] / 100.0}]
set needed [expr {$cell_area / $utilization + $macro_area}]
utl::info FLW 20 [format "outline: cells after scan %.1f um2, macros %.1f um2, core needed %.1f um2" \
    $cell_area $macro_area $needed]

set width  [flow_setting ENGINE_CORE_WIDTH]
set height [flow_setting ENGINE_CORE_HEIGHT]
if {$width == 0 || $height == 0} {
    error "floorplan: set ENGINE_CORE_WIDTH and ENGINE_CORE_HEIGHT for a core of [format %.0f $needed] um2"
}
utl::info FLW 21 [format "outline: core %.2f x %.2f um = %.1f um2, standard-cell utilization %.1f%%" \
    $width $height [expr {$width * $height}] \
    [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]]

set margin [flow_setting ENGINE_CORE_MARGIN]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source [flow_setting KIT_DIR]/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Stacks a kind of macro on one edge of the core, centred on its height, in
# the order of the instance names (bank 0 at the south).
proc stack_macros {master_name side orient gap_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]

    set insts {}
    foreach inst [block_insts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend insts [list [$inst getName] $inst]
        }
    }
    if {![llength $insts]} {
        error "floorplan: no $master_name in the netlist"
    }
    set insts [lmap item [lsort -dictionary -index 0 $insts] {lindex $item 1}]

    # Every signal pin of the SRAMs sits on the M4 track grid only when the
    # macro's origin is a whole number of M4 pitches from the die's, so each
    # origin and gap is snapped to that pitch. Three banks off the grid left
    # the router no path to their pins.
    set pitch  [[[ord::get_db_tech] findLayer M4] getPitch]
    set master [[lindex $insts 0] getMaster]
    set gap    [expr {int(ceil(double($gap_um * $dbu) / $pitch)) * $pitch}]
    set stack  [expr {[llength $insts] * [$master getHeight] + ([llength $insts] - 1) * $gap}]
    set y      [expr {([$core yMin] + [$core yMax] - $stack) / 2}]
    set x      [expr {$side eq "west" ? [$core xMin] : [$core xMax] - [$master getWidth]}]

    foreach inst $insts {
        set y [expr {int(ceil(double($y) / $pitch)) * $pitch}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set y [expr {$y + [$master getHeight] + $gap}]
    }
    return [llength $insts]
}

# Sample banks against the west edge, mirrored so that their pins (all on one
# edge, M4) face the core.
stack_macros fakeram7_64x28 west MY 0.54

# Forward-metric store at the east edge, pins facing the LLR unit.
stack_macros fakeregfile_64x64 east R0 0.54

check_macros

# -----------------------------------------------------------------------------
# Rows, taps and supplies
# -----------------------------------------------------------------------------
# The halo leaves the pin side of each macro free of cells for its 65 or 211
# M4 pins to fan out.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.16 -halo_width_y 1.08

supply_connections
check_supplies

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Placed again after global placement, when the cells they serve are known.
place_engine_pins 1

check_constraints
report_stage 2_floorplan
write_checkpoint [flow_setting FLOW_OUTPUT]
