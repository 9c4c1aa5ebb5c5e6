# =============================================================================
# hold_buffers.tcl
# Hold buffers by the endpoint they serve
# =============================================================================

proc fail {message} {
    puts "FAIL hold_buffers: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc optional {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

set classes {scan_link scan_and_logic flop_data sram_pin engine_boundary port gate_input}
set labels {
    scan_link        "scan link"
    scan_and_logic   "scan and logic"
    flop_data        "flop data"
    sram_pin         "SRAM pin"
    engine_boundary  "engine boundary"
    port             "port"
    gate_input       "gate input"
}

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------
# The counted database is opened in a database of its own, so that the
# session stays free for the one before repair.
set path [setting HOLD_DB]
if {![file readable $path]} {
    fail "cannot read $path"
}
set final_db [odb::dbDatabase_create]
if {[catch {odb::read_db $final_db $path} message]} {
    fail "$path: $message"
}
set chip [$final_db getChip]
if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
}
set block  [$chip getBlock]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------
# Buffers and inverters pass the trace on, hold buffers among them. Every
# other input pin and every output port it reaches is an endpoint, given
# as {kind inst pin}.
proc transparent {master} {
    expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}
}

proc endpoints {inst} {
    set found {}
    set seen  [dict create]
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load   [$iterm getInst]
            set master [$load getMaster]
            if {[transparent $master]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
                continue
            }
            lappend found [list pin [$load getName] [[$iterm getMTerm] getName]]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port "" [$bterm getName]]
            }
        }
    }
    return $found
}

# Kind of one endpoint: si, d, sram, engine, port or gate
proc endpoint_kind {block endpoint} {
    lassign $endpoint kind name pin
    if {$kind eq "port"} {
        return port
    }
    set master [[$block findInst $name] getMaster]
    set cell   [$master getName]
    if {[string match SDFH* $cell] && $pin eq "SI"} {
        return si
    }
    if {[regexp {^(fakeram|fakeregfile)} $cell]} {
        return sram
    }
    if {$cell eq "det_engine"} {
        return engine
    }
    if {$pin eq "D" && [regexp {^(S?DF|DHL|DLL)} $cell]} {
        return d
    }
    return gate
}

# Scan inputs come first, so a link that also feeds logic is counted once
proc classify {kinds} {
    set unique [lsort -unique $kinds]
    if {![llength $unique]} {
        return unknown
    }
    if {"si" in $unique} {
        return [expr {$unique eq "si" ? "scan_link" : "scan_and_logic"}]
    }
    foreach {kind class} {sram sram_pin engine engine_boundary port port} {
        if {$kind in $unique} {
            return $class
        }
    }
    if {$unique eq "d"} {
        return flop_data
    }
    return gate_input
}

# -----------------------------------------------------------------------------
# Count and classes
# -----------------------------------------------------------------------------
# repair_timing -hold names its buffers hold<N>. Later resizing can change
# their master, so the name alone marks them.
set buffers {}
set count   [dict create]
set area    [dict create]
foreach class $classes {
    dict set count $class 0
    dict set area  $class 0.0
}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set master [$inst getMaster]
    if {![transparent $master]} {
        fail "[$inst getName] is a [$master getName], not a buffer"
    }
    set served [endpoints $inst]
    set kinds  [lmap endpoint $served {endpoint_kind $block $endpoint}]
    set class  [classify $kinds]
    if {$class ni $classes} {
        fail "[$inst getName] ([$master getName]) has class $class, its output reaches no pin"
    }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    lappend buffers [list [$inst getName] [$master getName] $class $served $kinds]
}
set total [llength $buffers]

set lines {}
lappend lines "hold_buffers: $design in $path"
lappend lines [format "%-18s %8s %7s %10s" class buffers share "area um2"]
set total_area 0.0
foreach class $classes {
    set share [expr {$total ? 100.0 * [dict get $count $class] / $total : 0.0}]
    lappend lines [format "%-18s %8d %6.1f%% %10.1f" [dict get $labels $class] [dict get $count $class] \
        $share [dict get $area $class]]
    set total_area [expr {$total_area + [dict get $area $class]}]
}
lappend lines [format "%-18s %8d %6.1f%% %10.1f" total $total 100.0 $total_area]
lappend lines "HOLD_BUFFERS $design $total"
puts [join $lines \n]
odb::dbDatabase_destroy $final_db

# -----------------------------------------------------------------------------
# Causes
# -----------------------------------------------------------------------------
# With HOLD_BEFORE the endpoints are timed at the fast corner in the
# database before hold repair, read as the flow reads it after the tree.
# HOLD_REMOVE=1 takes the counted buffers out of that database first, for a
# level whose flow keeps no checkpoint between its tree and its hold repair.
set before [optional HOLD_BEFORE]
set causes {sram skew uncertainty margin several met absent}
set cause_labels {
    sram         "SRAM hold"
    skew         "skew"
    uncertainty  "uncertainty"
    margin       "margin"
    several      "several"
    met          "met"
    absent       "absent"
}
set details {}
if {$before ne ""} {
    if {![file readable $before]} {
        fail "cannot read $before"
    }
    set margin_ps [setting HOLD_MARGIN]
    set sdc       [setting FLOW_SDC]

    # Hold uncertainty of every clock, in ps as the SDC gives it
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set uncertainty [dict create]
    foreach {all value clock} [regexp -all -inline -line \
            {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[get_clocks\s+(\S+)\]} $text] {
        dict set uncertainty $clock $value
    }
    if {![dict size $uncertainty]} {
        fail "$sdc sets no hold uncertainty"
    }

    if {$design eq "det_engine"} {
        source flow/det_engine/setup.tcl
        load_engine $before
        set_propagated_clock [all_clocks]
        read_engine_constraints
        routing_layers
    } elseif {$design eq "det_top"} {
        source flow/det_top/post_tree.tcl
        load_top $before
        read_top_constraints
    } else {
        fail "no flow session for $design"
    }
    set session [ord::get_db_block]
    if {[$session getName] ne $design} {
        fail "$before holds [$session getName], not $design"
    }

    set left {}
    foreach inst [$session getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend left [$inst getName]
        }
    }
    if {[optional HOLD_REMOVE] eq "1"} {
        set removed [llength $left]
        remove_buffers {*}$left
        set left {}
        foreach inst [$session getInsts] {
            if {[regexp {^hold[0-9]+$} [$inst getName]]} {
                lappend left [$inst getName]
            }
        }
        puts "hold_buffers: [expr {$removed - [llength $left]}] of $removed hold buffers removed from $before"
    }
    if {[llength $left]} {
        fail "$before still holds [llength $left] hold buffers, first [lindex $left 0]"
    }
    estimate_parasitics -placement

    # The engine's own insertion delay counts in the latency at its pins, and
    # its timing view holds that delay inside its hold and output arcs.
    set insertion 0.0
    if {$design eq "det_top"} {
        set insertion [engine_insertion fast]
    }

    set scene [sta::find_scene fast]
    set ps    1e12
    sta::worst_slack_cmd min

    # Early arrival of the rising clock at a clock pin, fast corner, in ps
    proc launch_latency {pin} {
        set vertex [lindex [$pin vertices] 0]
        set paths  [$vertex path_iterator rise min]
        set found  ""
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} continue
            if {$corner ne "fast"} continue
            set value [expr {[$path arrival] * $::ps}]
            if {$found eq "" || $value < $found} {
                set found $value
            }
        }
        $paths finish
        if {$found eq ""} {
            fail "no fast clock arrival at [get_full_name $pin]"
        }
        return $found
    }

    # Each endpoint is timed once, as several buffers can serve it
    proc hold_split {endpoint} {
        if {[dict exists $::splits $endpoint]} {
            return [dict get $::splits $endpoint]
        }
        set split [time_endpoint $endpoint]
        dict set ::splits $endpoint $split
        return $split
    }

    # Worst fast-corner hold path of one endpoint, split as {slack
    # requirement uncertainty skew sram endpoint}. Skew is the capture
    # latency less reconvergence pessimism less the launch latency. A path
    # from a port launches at the port's own arrival.
    proc time_endpoint {endpoint} {
        lassign $endpoint kind name pin
        if {$kind eq "port"} {
            set object [get_ports -quiet $pin]
        } else {
            if {[[ord::get_db_block] findInst $name] eq "NULL"} {
                return {}
            }
            set object [get_pins -quiet "$name/$pin"]
        }
        if {$object eq ""} {
            return {}
        }
        set ends [find_timing_paths -path_delay min -to $object -scenes $::scene \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            set ends [find_timing_paths -path_delay min -through $object -scenes $::scene \
                -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $ends]} {
            return {}
        }
        set end   [lindex $ends 0]
        if {[$end target_clk] eq "NULL"} {
            fail "no capture clock on the hold path to [get_full_name $object]"
        }
        set clock [get_name [$end target_clk]]
        if {![dict exists $::uncertainty $clock]} {
            fail "no hold uncertainty for clock $clock"
        }
        set uncertainty [dict get $::uncertainty $clock]
        set slack       [expr {[$end slack] * $::ps}]
        set requirement [expr {[$end margin] * $::ps}]
        set capture     [expr {[$end target_clk_delay] * $::ps}]
        set pessimism   [expr {[$end data_required_time] * $::ps - $capture - $uncertainty - $requirement}]

        set start     [[$end path] start_path]
        set start_pin [$start pin]
        set launch    ""
        if {[$start_pin is_top_level_port]} {
            set launch [expr {[$start arrival] * $::ps}]
        } else {
            set inst [sta::sta_to_db_inst [$start_pin instance]]
            if {[[$inst getMaster] getName] eq "det_engine"} {
                set launch_offset $::insertion
            } else {
                set launch_offset 0.0
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isClocked]} {
                    set launch [expr {[launch_latency [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]] \
                        + $launch_offset}]
                    break
                }
            }
            if {$launch eq ""} {
                fail "no clock pin on [$inst getName], start of the path to [get_full_name $object]"
            }
        }
        set sram 0
        if {![[$end pin] is_top_level_port]} {
            set cell [[[sta::sta_to_db_inst [[$end pin] instance]] getMaster] getName]
            set sram [regexp {^(fakeram|fakeregfile)} $cell]
            if {$cell eq "det_engine"} {
                set capture     [expr {$capture + $::insertion}]
                set requirement [expr {$requirement - $::insertion}]
            }
        }
        set skew [expr {$capture + $pessimism - $launch}]
        return [list $slack $requirement $uncertainty $skew $sram [get_full_name [$end pin]]]
    }

    # The first term, in this order, whose removal alone brings the slack
    # to the margin: the SRAM's hold time, a positive skew, the
    # uncertainty, then the margin itself (slack at least 0).
    proc hold_cause {split} {
        lassign $split slack requirement uncertainty skew sram
        set short [expr {$slack - $::margin_ps}]
        if {$short >= 0} {
            return met
        }
        if {$sram && $short + $requirement >= 0} {
            return sram
        }
        if {$skew > 0 && $short + $skew >= 0} {
            return skew
        }
        if {$short + $uncertainty >= 0} {
            return uncertainty
        }
        if {$slack >= 0} {
            return margin
        }
        return several
    }

    set splits [dict create]
    set table  [dict create]
    foreach buffer $buffers {
        lassign $buffer name master class served kinds
        set worst ""
        foreach endpoint $served {
            set split [hold_split $endpoint]
            if {![llength $split]} continue
            if {$worst eq "" || [lindex $split 0] < [lindex $worst 0]} {
                set worst $split
            }
        }
        if {$worst eq ""} {
            set cause absent
        } else {
            set cause [hold_cause $worst]
        }
        dict incr table "$class $cause"
        lappend details [list $name $master $class $cause $worst]
    }

    lappend lines ""
    lappend lines "hold_buffers: causes in $before, fast corner, margin $margin_ps ps"
    set header [format "%-18s" class]
    foreach cause $causes {
        append header [format " %11s" [dict get $cause_labels $cause]]
    }
    append header [format " %8s" total]
    lappend lines $header
    foreach class [concat $classes total] {
        set row [format "%-18s" [expr {$class eq "total" ? "total" : [dict get $labels $class]}]]
        set sum 0
        foreach cause $causes {
            set value 0
            dict for {key number} $table {
                lassign $key key_class key_cause
                if {$key_cause eq $cause && ($class eq "total" || $key_class eq $class)} {
                    incr value $number
                }
            }
            append row [format " %11d" $value]
            incr sum $value
        }
        append row [format " %8d" $sum]
        lappend lines $row
    }
    puts [join [lrange $lines [expr {[llength $lines] - [llength $classes] - 4}] end] \n]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [optional HOLD_REPORT]
if {$report ne ""} {
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel "# Generated by scripts/hold_buffers.tcl from $path"
    puts $channel [join $lines \n]
    puts $channel ""
    if {[llength $details]} {
        puts $channel [format "%-12s %-20s %-16s %-12s %8s %8s %8s %8s  %s" buffer master class cause \
            slack hold uncert skew endpoint]
        foreach detail $details {
            lassign $detail name master class cause worst
            if {$worst eq ""} {
                puts $channel [format "%-12s %-20s %-16s %-12s" $name $master $class $cause]
                continue
            }
            lassign $worst slack requirement uncertainty skew sram endpoint
            puts $channel [format "%-12s %-20s %-16s %-12s %8.1f %8.1f %8.1f %8.1f  %s" $name $master $class \
                $cause $slack $requirement $uncertainty $skew $endpoint]
        }
    } else {
        puts $channel [format "%-12s %-20s %-16s  %s" buffer master class endpoints]
        foreach buffer $buffers {
            lassign $buffer name master class served
            puts $channel [format "%-12s %-20s %-16s  %s" $name $master $class \
                [join [lmap endpoint $served {string trim "[lindex $endpoint 1]/[lindex $endpoint 2]" /}]]]
        }
    }
    close $channel
}
