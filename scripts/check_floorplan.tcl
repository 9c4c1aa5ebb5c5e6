# =============================================================================
# check_floorplan.tcl
# Placed design and flow settings against the floorplan plan
# =============================================================================

# -----------------------------------------------------------------------------
# Plan by design
# -----------------------------------------------------------------------------
# Placed standard-cell utilization in percent, over the core less the macros
set plan(det_engine,utilization) {50 72}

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

# Scan chains: clock, input ports, output ports
set plan(det_engine,chains) {clk scan_in* scan_out*}

# Largest share of SLVT cells in percent
set plan(det_engine,slvt) 28

# The top: standard cells fill the strips and channels around the engines
set plan(det_top,utilization) {3 25}

# The first side that matches a port wins.
set plan(det_top,pins) {
    bottom {h* scan_in?17? scan_out?17?}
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

# The top's own chains: chains 16 to 18 on clk and chain 19 on hclk. The engines'
# chains pass through and are checked at the engine's level.
set plan(det_top,chains) {clk scan_in?1[6-9]? scan_out?1[6-9]?}

set plan(det_top,slvt) 28

# Keep-out in the north-east corner as fractions of the die, engine rows and
# the widest plain channel in um
set plan(det_top,keepout) [list 0.8 [expr {2.0 / 3}]]
set plan(det_top,engines) {u_engine0 u_engine1 u_engine2 u_engine3}
set plan(det_top,channel) 12.0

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
rule utilization {
    set cell_area 0.0
    set macro_area 0.0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_SPACER}} {
            set cell_area [expr {$cell_area + $area}]
        }
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    set percent [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    lassign $plan($design,utilization) low high
    verdict utilization [expr {$percent >= $low && $percent <= $high && !$unplaced}] \
        [format "%.1f%% of %.0f um2 outside the macros (plan %s to %s%%), %d unplaced" \
            $percent [expr {$core_area - $macro_area}] $low $high $unplaced]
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

rule chains {
    lassign $plan($design,chains) clock in_pattern out_pattern
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set on_chains 0
    set faults {}
    set lengths {}
    foreach term [$block getBTerms] {
        if {![string match $in_pattern [$term getName]]} continue
        set net [$term getNet]
        set length 0
        set ended 0
        set seen [dict create]
        while {$net ne "NULL"} {
            set next ""
            foreach load [buffered_loads $net] {
                lassign $load pin inst
                if {$inst eq "" && [string match $out_pattern $pin]} {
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
            if {[dict exists $seen [$next getName]]} {
                lappend faults "loop at [$next getName]"
                break
            }
            dict set seen [$next getName] 1
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {!$ended} {
            lappend faults "[$term getName] reaches no scan output"
        }
        lappend lengths $length
        incr on_chains $length
    }
    if {![llength $lengths]} {
        lappend faults "no scan inputs"
    }
    verdict chains [expr {![llength $faults] && $on_chains == $scan_flops && $scan_flops}] \
        "[llength $lengths] chains of [join $lengths {, }] flops, $on_chains of $scan_flops scan flops on chains [lrange $faults 0 3]"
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
        if {[string match TAPCELL* $name]} continue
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
        verdict engine_rows [expr {![llength $faults]}] \
            "channels [join $channels {, }] um (at most $plan($design,channel)), [llength $faults] faults [lrange $faults 0 4]"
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
