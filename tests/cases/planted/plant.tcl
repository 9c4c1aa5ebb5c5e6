# =============================================================================
# plant.tcl
# Planted faults in a copy of a checkpoint
# =============================================================================

foreach name {PLANT_FAULT PLANT_INPUT PLANT_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "plant: $name is not set"
    }
}
set fault $::env(PLANT_FAULT)
if {[file normalize $::env(PLANT_INPUT)] eq [file normalize $::env(PLANT_OUTPUT)]} {
    error "plant: the output would overwrite the input"
}

read_db $::env(PLANT_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell names of one chain in shift order, from the STIL scan plan
proc chain_cells {in_port} {
    set channel [open $::env(PLANT_PLAN) r]
    set text [read $channel]
    close $channel
    foreach {all port body} [regexp -all -inline {ScanChain\s+"([^"]*)"\s*\{([^\}]*)\}} $text] {
        if {$port eq $in_port} {
            regexp {ScanCells(.*);} $body -> cells
            return [lmap {all name} [regexp -all -inline {"([^"]+)"} $cells] {set name}]
        }
    }
    error "plant: no chain $in_port in $::env(PLANT_PLAN)"
}

proc stage {in_port index} {
    set inst [$::block findInst [lindex [chain_cells $in_port] $index]]
    if {$inst eq "NULL"} {
        error "plant: stage $index of $in_port is not in the database"
    }
    return $inst
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    puts "plant: [$inst getName]/$pin now on [$net getName]"
}

proc output_net {inst} {
    [$inst findITerm QN] getNet
}

switch $fault {
    core_narrowed {
        # Every row loses 88 sites (4.752 um) at its east end, which leaves
        # the core 98.928 um wide inside the same die
        foreach row [$block getRows] {
            set name   [$row getName]
            set site   [$row getSite]
            set orient [$row getOrient]
            lassign [$row getOrigin] x y
            set sites  [expr {[$row getSiteCount] - 88}]
            odb::dbRow_destroy $row
            odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
        }
        set core [$block getCoreArea]
        $block setCoreArea [odb::Rect rect [$core xMin] [$core yMin] \
            [expr {[$core xMax] - 88 * [[[lindex [$block getRows] 0] getSite] getWidth]}] [$core yMax]]
        set core [$block getCoreArea]
        puts [format "plant: core %.3f x %.3f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
    }
    pin_off_side {
        # lane_valid leaves the west edge for the south edge
        place_pin -pin_name lane_valid -layer M5 -location {50.0 0.0} \
            -pin_size {0.024 0.084} -force_to_die_boundary
    }
    chain_broken {
        # SI of stage 490 on the output of stage 488, as a stitching error
        # would leave it
        set flop [stage {scan_in[1]} 490]
        reconnect $flop SI [output_net [stage {scan_in[1]} 488]]
    }
    chain_swapped {
        # Stages 490 and 491 trade places in a chain that stays whole
        set before [stage {scan_in[1]} 489]
        set first  [stage {scan_in[1]} 490]
        set second [stage {scan_in[1]} 491]
        set after  [stage {scan_in[1]} 492]
        reconnect $second SI [output_net $before]
        reconnect $first  SI [output_net $second]
        reconnect $after  SI [output_net $first]
    }
    hclk_flop_on_clk_chain {
        # The first hclk flop of chain 19 moves into chain 18 behind stage 100
        set moved  [stage {scan_in[19]} 0]
        set next   [stage {scan_in[19]} 1]
        set before [stage {scan_in[18]} 100]
        set after  [stage {scan_in[18]} 101]
        reconnect $next  SI [[$moved findITerm SI] getNet]
        reconnect $moved SI [output_net $before]
        reconnect $after SI [output_net $moved]
    }
    slvt_share {
        # Cells of the other flavours swapped for their SLVT twins until 30%
        # of the logic cells are SLVT
        set db [ord::get_db]
        set logic {}
        set slvt 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]} continue
            if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem vt]} continue
            lappend logic [list $inst $stem $vt]
            incr slvt [expr {$vt eq "SL"}]
        }
        set target [expr {int(ceil(0.30 * [llength $logic]))}]
        set swapped 0
        foreach item $logic {
            if {$slvt >= $target} break
            lassign $item inst stem vt
            if {$vt eq "SL"} continue
            set twin [$db findMaster ${stem}SL]
            if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
            incr slvt
            incr swapped
        }
        puts "plant: $swapped cells swapped to SLVT, $slvt of [llength $logic] now SLVT"
    }
    engine_raised {
        # u_engine2 moves 4.32 um north, widening the channel below it
        set inst [$block findInst u_engine2]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + round(4.32 * $dbu)}]
        $inst setPlacementStatus $status
        puts "plant: u_engine2 moved from y = [expr {$y / double($dbu)}] um to [expr {[lindex [$inst getLocation] 1] / double($dbu)}] um"
    }
    keepout_wire {
        # One M5 segment added to the routed llr_valid net, from below the
        # keep-out to 20 um inside it
        set net [$block findNet llr_valid]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "plant: llr_valid is not routed"
        }
        set die [$block getDieArea]
        set x  [expr {[$die xMin] + round(0.85 * [$die dx])}]
        set y0 [expr {[$die yMin] + round(2.0 / 3 * [$die dy]) - round(10.0 * $dbu)}]
        set y1 [expr {$y0 + round(30.0 * $dbu)}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
        $encoder addPoint $x $y0
        $encoder addPoint $x $y1
        $encoder end
        puts [format "plant: llr_valid on M5 at x = %.3f um from y = %.3f to %.3f um" \
            [expr {$x / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
    default {
        error "plant: no fault $fault"
    }
}

write_db $::env(PLANT_OUTPUT)
puts "plant: $fault written to $::env(PLANT_OUTPUT)"
