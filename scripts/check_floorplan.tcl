# =============================================================================
# check_floorplan.tcl
# Placed design and flow settings against the floorplan plan
# =============================================================================

# -----------------------------------------------------------------------------
# Plan by design
# -----------------------------------------------------------------------------
# Standard-cell utilization in percent at the floorplan checkpoint, over the
# core less the macros
set plan(det_engine,utilization) {53 55}

# Port sides, by edge of the die
set plan(det_engine,pins) {
    left   {lane_valid lane_last lane_data* levels* busy}
    right  {llr_room out_*}
    bottom {clk rst_n scan_en scan_in* scan_out*}
}

# Macros: master, orientation, core edge they stand against
set plan(det_engine,macros) {
    fakeram7_64x28    MY left
    fakeregfile_64x64 R0 right
}

# Highest routing layer, and the layer of the supply pins
set plan(det_engine,max_layer)    M6
set plan(det_engine,supply_layer) M6

# Scan chains by clock, each from scan_in[k] to scan_out[k]
set plan(det_engine,chains) {clk {0 1 2 3}}

# Largest share of SLVT cells in percent
set plan(det_engine,slvt) 28

# The top: standard cells fill the strips and channels around the engines
set plan(det_top,utilization) {3 25}

# The first side that matches a port wins.
set plan(det_top,pins) {
    bottom {h* scan_in?19? scan_out?19?}
    left   {clk rst_n test_mode scan_en smp_* scan_in* scan_out*}
    right  {llr_*}
}

# Engines and banks stand inside the core, where the rules below place them.
set plan(det_top,macros) {
    det_engine     R0 free
    fakeram7_64x21 R0 free
}

# Signals up to M7, and the power mesh up to M9, whose straps end in the
# supply pins at the die's edge
set plan(det_top,max_layer)    M7
set plan(det_top,supply_layer) M9

# The top's own chains. The engines' chains 0 to 15 pass through and are
# checked at the engine's level.
set plan(det_top,chains) {
    clk  {16 17 18}
    hclk {19}
}

set plan(det_top,slvt) 28

# Keep-out in the north-east corner as fractions of the die, engine rows from
# the south, the widest plain channel in um, and the engine whose upper half
# faces the keep-out
set plan(det_top,keepout) [list 0.8 [expr {2.0 / 3}]]
set plan(det_top,engines) {u_engine0 u_engine1 u_engine2 u_engine3}
set plan(det_top,channel) 12.0
set plan(det_top,beside)  u_engine2

# -----------------------------------------------------------------------------
# Rule reporting
# -----------------------------------------------------------------------------
set failures 0

proc verdict {rule passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $rule: $detail"
    if {!$passed} {
        incr ::failures
    }
}

# Runs a rule body; an error inside it is a failure of that rule.
proc rule {name body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $name 0 "could not be checked: $message"
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc layer_number {name} {
    if {![regexp {^M([0-9]+)$} $name -> number]} {
        error "layer $name is not a metal layer"
    }
    return $number
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
if {[catch {
    set design [setting FLOW_DESIGN]
    set kit    [setting KIT_DIR]
    if {![info exists plan($design,pins)]} {
        error "no plan for $design"
    }
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro [setting FLOW_MACROS] {
        read_lef $kit/lef/$macro.lef
    }
    read_db [setting FLOW_INPUT]
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "the database holds no block"
    }
} message]} {
    puts "FAIL database: $message"
    exit 1
}

set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# Judged on the floorplan checkpoint, which holds the synthesized cells with
# the scan flops swapped in and nothing buffered yet. Taps and end caps are
# left out, as they are when the floorplan stage sizes the outline. The
# checkpoint is opened in a database of its own beside the one under test.
proc physical_only {master} {
    regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]
}

rule utilization {
    set path [setting FLOW_FLOORPLAN]
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $path
    set chip [$floorplan_db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$path holds no block"
    }
    set floorplan [$chip getBlock]
    if {[$floorplan getName] ne $design} {
        error "$path holds [$floorplan getName], not $design"
    }
    set floorplan_dbu [$floorplan getDbUnitsPerMicron]
    set floorplan_die [$floorplan getDieArea]
    foreach edge {xMin yMin xMax yMax} {
        if {[$floorplan_die $edge] * $dbu != [$die $edge] * $floorplan_dbu} {
            error "$path has another die than [setting FLOW_INPUT]"
        }
    }

    set cell_area 0.0
    set macro_area 0.0
    set scale [expr {double($floorplan_dbu) * $floorplan_dbu}]
    foreach inst [$floorplan getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $scale}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![physical_only $master]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set floorplan_core [$floorplan getCoreArea]
    set core_area [expr {[$floorplan_core dx] * double([$floorplan_core dy]) / $scale}]
    odb::dbDatabase_destroy $floorplan_db

    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }

    set percent [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    lassign $plan($design,utilization) low high
    verdict utilization [expr {$percent >= $low && $percent <= $high && !$unplaced}] \
        [format "%.1f%% at the floorplan, %.1f um2 of cells in %.1f um2 outside the macros (plan %s to %s%%), %d unplaced" \
            $percent $cell_area [expr {$core_area - $macro_area}] $low $high $unplaced]
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
rule pin_sides {
    set wrong {}
    set unplanned {}
    set count 0
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} continue
        incr count
        set side ""
        foreach {edge patterns} $plan($design,pins) {
            if {[matches $name $patterns]} {
                set side $edge
                break
            }
        }
        if {$side eq ""} {
            lappend unplanned $name
            continue
        }
        set pins [$term getBPins]
        if {![llength $pins]} {
            lappend wrong "$name (no pin)"
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                switch $side {
                    left   { set on [expr {[$box xMin] == [$die xMin]}] }
                    right  { set on [expr {[$box xMax] == [$die xMax]}] }
                    bottom { set on [expr {[$box yMin] == [$die yMin]}] }
                    top    { set on [expr {[$box yMax] == [$die yMax]}] }
                }
                if {!$on} {
                    lappend wrong "$name (not on the $side edge)"
                }
            }
        }
    }
    verdict pin_sides [expr {![llength $wrong] && ![llength $unplanned]}] \
        "$count signal ports, [llength $wrong] off their side [lrange $wrong 0 4], [llength $unplanned] unplanned [lrange $unplanned 0 4]"
}

# -----------------------------------------------------------------------------
# Macro orientation and edge
# -----------------------------------------------------------------------------
rule macros {
    set wrong {}
    set count 0
    set planned [dict create]
    foreach {master orient edge} $plan($design,macros) {
        dict set planned $master [list $orient $edge]
    }
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} continue
        incr count
        dict incr found $master
        if {![dict exists $planned $master]} {
            lappend wrong "[$inst getName] ($master is not planned)"
            continue
        }
        lassign [dict get $planned $master] orient edge
        if {[$inst getOrient] ne $orient} {
            lappend wrong "[$inst getName] is [$inst getOrient], planned $orient"
        }
        set box [$inst getBBox]
        switch $edge {
            left   { set on [expr {[$box xMin] == [$core xMin]}] }
            right  { set on [expr {[$box xMax] == [$core xMax]}] }
            bottom { set on [expr {[$box yMin] == [$core yMin]}] }
            top    { set on [expr {[$box yMax] == [$core yMax]}] }
            free   { set on 1 }
        }
        if {!$on} {
            lappend wrong "[$inst getName] is off the $edge edge of the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend wrong "[$inst getName] is [$inst getPlacementStatus]"
        }
    }
    foreach master [dict keys $planned] {
        if {![dict exists $found $master]} {
            lappend wrong "no $master placed"
        }
    }
    verdict macros [expr {![llength $wrong] && $count}] \
        "$count macros, [llength $wrong] faults [lrange $wrong 0 4]"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
rule layers {
    set limit [layer_number $plan($design,max_layer)]
    set supply_limit [layer_number $plan($design,supply_layer)]
    set faults {}

    set flow_layer [setting FLOW_MAX_LAYER]
    if {[layer_number $flow_layer] > $limit} {
        lappend faults "the flow routes up to $flow_layer"
    }

    set supply_pins 0
    foreach term [$block getBTerms] {
        set supply [expr {[$term getSigType] in {POWER GROUND}}]
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[layer_number $layer] > ($supply ? $supply_limit : $limit)} {
                    lappend faults "pin [$term getName] on $layer"
                }
                if {$supply} {
                    incr supply_pins
                    if {$layer ne $plan($design,supply_layer)} {
                        lappend faults "supply pin [$term getName] on $layer"
                    }
                }
            }
        }
    }
    if {!$supply_pins} {
        lappend faults "no supply pins"
    }

    set shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                incr shapes
                set layer [[$box getTechLayer] getName]
                if {[layer_number $layer] > $supply_limit} {
                    lappend faults "[$net getName] strap on $layer"
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach layer [odb::get_wire_layers $wire] {
                if {[layer_number $layer] > $limit} {
                    lappend faults "[$net getName] routed on $layer"
                }
            }
        }
    }
    verdict layers [expr {![llength $faults]}] \
        "flow up to $flow_layer, $supply_pins supply pins, $shapes grid shapes up to $plan($design,supply_layer), [llength $faults] above their limit or misplaced [lrange $faults 0 4]"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Loads of a net and of the buffers that it drives, as {pin instance} pairs
proc buffered_loads {net} {
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                lappend loads [list [[$iterm getMTerm] getName] $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [list [$bterm getName] ""]
        }
    }
    return $loads
}

# Scan flops behind a clock port, through buffers, inverters and clock gates
proc clock_sinks {port} {
    set term [$::block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "no clock port $port"
    }
    set sinks [dict create]
    set seen [dict create]
    set queue [list [$term getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "CLK"} {
                dict set sinks [$inst getName] 1
            } elseif {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# Chains as stitched, from the STIL plan that the stitching stage writes:
# scan input port -> {output port, clock port, cells in shift order}
proc stitched_chains {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set chains [dict create]
    foreach {all body} [regexp -all -inline {ScanChain\s+"[^"]*"\s*\{([^\}]*)\}} $text] {
        set fields {}
        foreach key {ScanIn ScanOut ScanMasterClock ScanLength} {
            if {![regexp "$key\\s+\"?(\[^\";\]+)\"?\\s*;" $body -> value]} {
                error "$path: a chain has no $key"
            }
            lappend fields $value
        }
        lassign $fields in_port out_port clock length
        if {![regexp {ScanCells(.*);} $body -> cells]} {
            error "$path: chain $in_port has no ScanCells"
        }
        set names [lmap {all name} [regexp -all -inline {"([^"]+)"} $cells] {set name}]
        if {[llength $names] != $length} {
            error "$path: chain $in_port lists [llength $names] cells, ScanLength $length"
        }
        dict set chains $in_port [list $out_port $clock $names]
    }
    return $chains
}

# The placed database is checked against the placement-order plan. The
# tree stage stitches the chains again and writes scan_plan.stil.
rule chains {
    set stitched [stitched_chains [setting FLOW_REPORTS]/scan_plan_placed.stil]
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }

    set on_chains 0
    set faults {}
    set lengths {}
    foreach {clock numbers} $plan($design,chains) {
        set sinks [clock_sinks $clock]
        foreach k $numbers {
            set in_port "scan_in\[$k\]"
            set out_port "scan_out\[$k\]"
            set term [$block findBTerm $in_port]
            if {$term eq "NULL"} {
                lappend faults "no port $in_port"
                continue
            }

            # Trace from the input port through each flop's SI and QN
            set names {}
            set net [$term getNet]
            set ended 0
            set seen [dict create]
            while {$net ne "NULL"} {
                set next ""
                foreach load [buffered_loads $net] {
                    lassign $load pin inst
                    if {$inst eq "" && $pin eq $out_port} {
                        set ended 1
                    }
                    if {$inst ne "" && $pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                        if {$next ne ""} {
                            lappend faults "[$net getName] feeds two scan inputs"
                        }
                        set next $inst
                    }
                }
                if {$next eq ""} break
                set ended 0
                if {[dict exists $seen [$next getName]]} {
                    lappend faults "loop at [$next getName]"
                    break
                }
                dict set seen [$next getName] 1
                lappend names [$next getName]
                set net [[$next findITerm QN] getNet]
            }
            if {!$ended} {
                lappend faults "$in_port does not end at $out_port"
            }

            # Every flop on the chain's clock
            set foreign [lmap name $names {expr {[dict exists $sinks $name] ? [continue] : $name}}]
            if {[llength $foreign]} {
                lappend faults "[llength $foreign] flops of chain $k not on $clock, first [lindex $foreign 0]"
            }

            # The order stitched
            if {![dict exists $stitched $in_port]} {
                lappend faults "chain $k is not in the scan plan"
            } else {
                lassign [dict get $stitched $in_port] planned_out planned_clock planned_names
                if {$planned_out ne $out_port || $planned_clock ne $clock} {
                    lappend faults "chain $k is planned to $planned_out on $planned_clock"
                }
                set position 0
                while {$position < [llength $names] && $position < [llength $planned_names] &&
                       [lindex $names $position] eq [lindex $planned_names $position]} {
                    incr position
                }
                if {$position < [llength $names] || $position < [llength $planned_names]} {
                    lappend faults "chain $k leaves the scan plan at stage $position"
                }
                dict unset stitched $in_port
            }
            lappend lengths "$k $clock [llength $names]"
            incr on_chains [llength $names]
        }
    }
    foreach in_port [dict keys $stitched] {
        lappend faults "$in_port is in the scan plan but not in the floorplan plan"
    }
    verdict chains [expr {![llength $faults] && $on_chains == $scan_flops && $scan_flops}] \
        "[llength $lengths] chains ([join $lengths {, }]), $on_chains of $scan_flops scan flops on chains, checked against the scan plan, [llength $faults] faults [lrange $faults 0 3]"
}

# -----------------------------------------------------------------------------
# Threshold voltages
# -----------------------------------------------------------------------------
rule slvt {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} continue
        if {[physical_only [$inst getMaster]] || [string match TAPCELL* $name]} continue
        incr cells
        if {$vt eq "SL"} {
            incr slvt
        }
    }
    set percent [expr {100.0 * $slvt / $cells}]
    verdict slvt [expr {$percent <= $plan($design,slvt)}] \
        [format "%d of %d cells SLVT, %.1f%% (at most %s%%)" $slvt $cells $percent $plan($design,slvt)]
}

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------
# No cell, row, grid shape or wire below M8 lies in the keep-out, and a
# routing obstruction covers it on every layer from M1 to M7.
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

if {[info exists plan($design,keepout)]} {
    rule keepout {
        lassign $plan($design,keepout) fraction_x fraction_y
        set x0 [expr {round([$die xMin] + $fraction_x * [$die dx])}]
        set y0 [expr {round([$die yMin] + $fraction_y * [$die dy])}]
        set x1 [$die xMax]
        set y1 [$die yMax]
        set tolerance [expr {round(0.6 * $dbu)}]
        set faults {}
        foreach inst [$block getInsts] {
            if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
                lappend faults "cell [$inst getName]"
            }
        }
        foreach row [$block getRows] {
            if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
                lappend faults "row [$row getName]"
            }
        }
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} continue
                    if {[layer_number [[$box getTechLayer] getName]] < 8 && [overlaps $box $x0 $y0 $x1 $y1]} {
                        lappend faults "[$net getName] grid shape on [[$box getTechLayer] getName]"
                        break
                    }
                }
            }
        }
        set covered {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {abs([$box xMin] - $x0) <= $tolerance && abs([$box yMin] - $y0) <= $tolerance &&
                [$box xMax] >= $x1 && [$box yMax] >= $y1} {
                lappend covered [[$box getTechLayer] getName]
            }
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {$layer ni $covered} {
                lappend faults "no obstruction on $layer"
            }
        }
        verdict keepout [expr {![llength $faults]}] \
            [format "%.2f x %.2f um at the north-east corner, %d faults %s" \
                [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
                [llength $faults] [lrange $faults 0 4]]
    }
}

# -----------------------------------------------------------------------------
# Engine rows
# -----------------------------------------------------------------------------
# The engines stand in one column, south to north in the planned order, with
# plain channels between them and beside the keep-out no wider than planned.
# The upper engine and the upper half of the one below it face the keep-out.
if {[info exists plan($design,engines)]} {
    rule engine_rows {
        set faults {}
        set boxes {}
        foreach name $plan($design,engines) {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend faults "no $name"
                continue
            }
            lappend boxes [$inst getBBox]
        }
        set channels {}
        set widest [expr {round($plan($design,channel) * $dbu)}]
        for {set k 1} {$k < [llength $boxes]} {incr k} {
            set below [lindex $boxes [expr {$k - 1}]]
            set above [lindex $boxes $k]
            set gap [expr {[$above yMin] - [$below yMax]}]
            lappend channels [format %.2f [expr {$gap / double($dbu)}]]
            if {$gap <= 0 || $gap > $widest} {
                lappend faults "channel below [lindex $plan($design,engines) $k] is [lindex $channels end] um"
            }
            if {[$above xMin] != [$below xMin]} {
                lappend faults "[lindex $plan($design,engines) $k] is not above its neighbour"
            }
        }
        if {[llength $boxes]} {
            set keepout_x [expr {round([$die xMin] + [lindex $plan($design,keepout) 0] * [$die dx])}]
            set east [expr {$keepout_x - [[lindex $boxes end] xMax]}]
            lappend channels [format "east %.2f" [expr {$east / double($dbu)}]]
            if {$east <= 0 || $east > $widest} {
                lappend faults "east channel is [format %.2f [expr {$east / double($dbu)}]] um"
            }
        }

        # The keep-out starts beside the upper half of one engine.
        set beside [$block findInst $plan($design,beside)]
        set keepout_y [expr {round([$die yMin] + [lindex $plan($design,keepout) 1] * [$die dy])}]
        set facing [format "keep-out from y = %.2f um" [expr {$keepout_y / double($dbu)}]]
        if {$beside eq "NULL"} {
            lappend faults "no $plan($design,beside)"
        } else {
            set box [$beside getBBox]
            append facing [format " beside %s (%.2f to %.2f um)" $plan($design,beside) \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            if {2 * $keepout_y < [$box yMin] + [$box yMax] || $keepout_y >= [$box yMax]} {
                lappend faults "the keep-out does not start beside the upper half of $plan($design,beside)"
            }
        }
        verdict engine_rows [expr {![llength $faults]}] \
            "channels [join $channels {, }] um (at most $plan($design,channel)), $facing, [llength $faults] faults [lrange $faults 0 4]"
    }
}

# -----------------------------------------------------------------------------
# Withdrawn SRAM shape
# -----------------------------------------------------------------------------
# The kit set-up script is the one file that names the withdrawn shape, so
# the name is taken from there.
rule withdrawn {
    set setup flow/kit_setup.sh
    set channel [open $setup r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^withdrawn=(\S+)$} $text -> shape]} {
        error "$setup names no withdrawn shape"
    }

    set found {}
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib findMaster $shape] ne "NULL"} {
            lappend found "library [$lib getName]"
        }
    }

    # Repository files, tracked or not, and the build's netlists, DEF,
    # scripts and views
    set files [split [string trim [exec git ls-files --cached --others --exclude-standard]] "\n"]
    set files [lsearch -all -inline -not -exact $files $setup]
    set files [lmap file $files {expr {[file isfile $file] ? $file : [continue]}}]
    if {[llength $files] < 10} {
        error "only [llength $files] repository files found"
    }
    set status [catch {exec grep -lF -- $shape {*}$files} hits]
    if {$status && [lindex $::errorCode 0] ne "CHILDSTATUS"} {
        error "grep: $hits"
    }
    if {!$status} {
        lappend found {*}[split $hits "\n"]
    } elseif {[lindex $::errorCode 2] != 1} {
        error "grep over the repository: $hits"
    }

    set includes {}
    foreach type {v sv vh def tcl sdc sh mk lef lib json cfg} {
        lappend includes --include=*.$type
    }
    set status [catch {exec grep -rlF {*}$includes -- $shape build/} hits]
    if {!$status} {
        lappend found {*}[split $hits "\n"]
    } elseif {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
        error "grep over build: $hits"
    }

    verdict withdrawn [expr {![llength $found]}] \
        "[llength $files] repository files and build/ searched, [llength $found] name the withdrawn shape [lrange $found 0 4]"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures rules failed for $design"
    exit 1
}
puts "check_floorplan: every rule passed for $design"
exit 0
