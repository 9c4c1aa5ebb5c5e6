# =============================================================================
# post_tree.tcl
# Top-level session, constraints and reports after placement
# =============================================================================

source flow/det_top/setup.tcl

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the trees are routed, instead of the
# platform's average of 51 ohm/um.
proc load_top {path} {
    load_checkpoint $path
    read_engine_views
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use_cells
    routing_layers
}

# The flow times functional and scan paths in one session. scan_en is
# released here so that shift paths get their hold repair, and each sign-off
# mode holds it again.
proc read_top_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    unset_case_analysis [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Clock arrival
# -----------------------------------------------------------------------------
# Rising-edge latency at a pin in ps, midway between early and late, at one
# corner. The procedures come with the SDC.
proc clock_latency_at {pin clock corner} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock $corner]} {
        error "flow: no propagated $clock at [get_full_name $pin] ($corner)"
    }
    return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}

# The engine's own insertion delay in ps: the midpoint of the clock tree
# paths in its timing view, or 0 for a view written with ideal clocks.
proc engine_insertion {corner} {
    if {![flow_setting TOP_VIEW_TREE]} {
        return 0.0
    }
    set channel [open $::views/det_engine_$corner.lib]
    set text [read $channel]
    close $channel
    set found {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \x7b\s*values\("([-0-9.eE+]+)"\)} $kind]
        if {![regexp $pattern $text -> value]} {
            error "flow: det_engine_$corner.lib has no ${kind}_clock_tree_path"
        }
        lappend found $value
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# -----------------------------------------------------------------------------
# Clock tree report
# -----------------------------------------------------------------------------
# What a clock pin hangs from: the clock gate through the tree's buffers, or
# "free" where the buffers lead back to the port.
proc clock_branch {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
                break
            }
        }
        if {$driver eq ""} {
            return free
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return free
        }
        set net [$input getNet]
    }
    return free
}

# Latency of each clock's register groups, banks and engines by corner. For
# the engines the latency inside them is added, so that every row compares
# the arrival at the registers themselves.
proc report_clock_tree {stage} {
    sta::worst_slack_cmd max
    set block   [ord::get_db_block]
    set corners [flow_setting FLOW_CORNERS]
    set inside  [dict create]
    foreach corner $corners {
        dict set inside $corner [engine_insertion $corner]
    }

    # {clock group corner} -> latencies
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
            set name [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {$name ne "clk"} continue
                set group "[$master getName] pins"
            } elseif {[$iterm isClocked]} {
                set group "registers [clock_branch $iterm]"
            } else {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/$name"]
            if {$pin eq ""} continue
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            dict for {clock by_corner} $arrivals {
                dict for {corner seconds} $by_corner {
                    set latency [expr {$seconds * 1e12}]
                    if {[$master isBlock] && [$master getName] eq "det_engine"} {
                        set latency [expr {$latency + [dict get $inside $corner]}]
                    }
                    dict lappend groups [list $clock $group $corner] $latency
                    if {[string match registers* $group]} {
                        dict lappend groups [list $clock "registers, all" $corner] $latency
                    }
                }
            }
        }
    }

    set path [flow_setting FLOW_REPORTS]/${stage}_clock.rpt
    set channel [open $path w]
    puts $channel "# Generated by flow/det_top/post_tree.tcl, stage $stage"
    puts $channel "# Rising-edge latency in ps, midway between early and late arrival. Engine rows add"
    puts $channel "# the engine's own insertion delay from its timing view. Skew is the spread in a group."
    puts $channel [format "%-6s %-6s %-46s %6s %8s %8s %8s %8s" corner clock group pins min max mean skew]
    foreach corner $corners {
        foreach key [lsort [dict keys $groups]] {
            lassign $key clock group key_corner
            if {$key_corner ne $corner} continue
            set latencies [dict get $groups $key]
            set low  [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            puts $channel [format "%-6s %-6s %-46s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock $group \
                [llength $latencies] $low $high \
                [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [expr {$high - $low}]]
        }
        puts $channel [format "%-6s %-6s %-46s %6s %8.1f" $corner clk "engine insertion from its view" "" \
            [dict get $inside $corner]]
    }
    close $channel
    utl::info FLW 60 "clock tree report in $path"
}

# -----------------------------------------------------------------------------
# Stage reports
# -----------------------------------------------------------------------------
# The stage report of common.tcl with hold and design rules added, and a
# one-line summary for the run table.
proc report_top_stage {stage {extra {}}} {
    set_case_analysis 0 [get_ports scan_en]
    report_stage $stage
    set reports [flow_setting FLOW_REPORTS]
    utl::redirectFileAppendBegin $reports/$stage.rpt
    puts "\n== hold"
    report_tns -min
    report_wns -min
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay min -fields {slew cap fanout} -digits 1
    puts "\n== design rules"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    utl::redirectFileEnd

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    set ps 1e12
    set line [format "%-18s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps" $stage \
        [expr {min(0.0, $ps * [sta::worst_slack_cmd max])}] [expr {$ps * [sta::total_negative_slack_cmd max]}] \
        [expr {min(0.0, $ps * [sta::worst_slack_cmd min])}]]
    foreach corner [flow_setting FLOW_CORNERS] {
        set scene [sta::find_scene $corner]
        append line [format "  %s %.1f/%.1f" $corner \
            [expr {$ps * [sta::worst_slack_scene $scene max]}] [expr {$ps * [sta::worst_slack_scene $scene min]}]]
    }
    dict for {key value} $extra {
        append line "  $key $value"
    }
    append line [format "  cell area %.1f um2  run time %d s" $area [expr {[clock seconds] - $::flow_start}]]
    set channel [open $reports/$stage.summary w]
    puts $channel "# Generated by flow/det_top/post_tree.tcl, functional mode (scan_en at 0), slack as slow/fast setup/hold"
    puts $channel $line
    close $channel
    utl::info FLW 61 $line
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
source flow/scan_trace.tcl

# The top's own chains, one clock each, so no chain needs a lockup latch
proc report_chains {stage} {
    set path [flow_setting FLOW_REPORTS]/${stage}_chains.rpt
    set channel [open $path w]
    puts $channel "# Generated by flow/det_top/post_tree.tcl, stage $stage"
    puts $channel [format "%-14s %-14s %6s  %s" input output flops last]
    foreach {in_port out_port} {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19]} {
        set flops [trace_chain $in_port $out_port *first_stage*]
        puts $channel [format "%-14s %-14s %6d  %s" $in_port $out_port [llength $flops] [[lindex $flops end] getName]]
    }
    close $channel
    utl::info FLW 62 "scan chains traced, see $path"
}
