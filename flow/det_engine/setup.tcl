# =============================================================================
# setup.tcl
# Engine corners and constraints for the post-tree stages
# =============================================================================

source flow/common.tcl

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# From the tree on, setup is repaired at the slow corner and hold at the fast
# one in the same session. The SRAMs have a typical view only, which each
# corner reads under its own name, and the SDC derates it by 10%.
proc load_engine {path} {
    set kit [flow_setting KIT_DIR]
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro [flow_setting FLOW_MACROS] {
        read_lef $kit/lef/$macro.lef
    }

    set corners [flow_setting FLOW_CORNERS]
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
        foreach macro [flow_setting FLOW_MACROS] {
            read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
        }
    }
    source $kit/liberty_suppressions.tcl

    read_db $path
    dont_use_cells
    source $kit/setRC.tcl

    # The tree is routed on M4 to M6, so its wires are estimated on M5
    # (19 ohm/um) instead of the platform's average of 51 ohm/um.
    set_wire_rc -clock -layer M5
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# After the tree the port budgets count from the mean register arrival, so
# the SDC is read with the tree marked as built. The flow times functional
# and scan paths in one session: scan_en is released here, so that shift
# paths get hold repair, and each sign-off mode holds it again.
#
# scan_en is constant in both sign-off modes (0 in func, 1 in shift), so the
# path from the port to the SE pins is timed in neither. Released here, its
# 400 ps budget at 1.176 ns made it the worst setup path of the engine, so
# the flow leaves its setup out and repairs only its hold and slew.
proc read_engine_constraints {} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# The stage report of common.tcl with hold and both corners added
proc report_engine_stage {stage} {
    report_stage $stage
    set path [flow_setting FLOW_REPORTS]/$stage.rpt
    utl::redirectFileAppendBegin $path
    puts "\n== hold"
    report_tns -min
    report_wns -min
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay min -fields {slew cap fanout} -digits 1
    puts "\n== design rules"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    utl::redirectFileEnd
}

# -----------------------------------------------------------------------------
# Clock tree report
# -----------------------------------------------------------------------------
# The clock gate that a clock pin hangs from, through the tree's buffers, or
# "free" where the buffers lead back to the port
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
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return free
}

# {corner {early late}} of the rising clock at a pin, in ps
proc clock_arrival {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} continue
            dict set found $corner $side [expr {[$path arrival] * 1e12}]
        }
        $paths finish
    }
    return $found
}

# Latency at the registers of each branch and at each macro, by corner: the
# earliest and latest arrival, the mean of the midpoints, and their spread.
proc report_clock_tree {stage} {
    sta::worst_slack_cmd max
    set block  [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {![$iterm isClocked] && !([$master isBlock] && [$net getSigType] eq "CLOCK")} continue
            if {[string match ICG* [$master getName]]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set group [expr {[$master isBlock] ? "macro [$master getName]" : "registers [clock_branch $iterm]"}]
            dict lappend groups $group $pin
        }
    }

    set path [flow_setting FLOW_REPORTS]/${stage}_clock.rpt
    set channel [open $path w]
    puts $channel "# Generated by flow/det_engine/setup.tcl, stage $stage"
    puts $channel "# Rising clk latency in ps; skew is the spread of the midpoints of early and late arrival."
    puts $channel [format "%-8s %-42s %6s %8s %8s %8s %8s" corner group pins min max mean skew]
    foreach corner [flow_setting FLOW_CORNERS] {
        set all {}
        foreach group [lsort [dict keys $groups]] {
            set early {}
            set late  {}
            set mid   {}
            foreach pin [dict get $groups $group] {
                set arrival [clock_arrival $pin]
                if {![dict exists $arrival $corner min] || ![dict exists $arrival $corner max]} {
                    error "report_clock_tree: no propagated clock at [get_full_name $pin]"
                }
                set low  [dict get $arrival $corner min]
                set high [dict get $arrival $corner max]
                lappend early $low
                lappend late  $high
                lappend mid   [expr {($low + $high) / 2}]
                if {[string match registers* $group]} {
                    lappend all [expr {($low + $high) / 2}]
                }
            }
            puts $channel [format "%-8s %-42s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $mid] \
                [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
                [expr {[tcl::mathop::+ {*}$mid] / [llength $mid]}] \
                [expr {[tcl::mathfunc::max {*}$mid] - [tcl::mathfunc::min {*}$mid]}]]
        }
        puts $channel [format "%-8s %-42s %6d %8s %8s %8.1f %8.1f" $corner "registers, all" [llength $all] "" "" \
            [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
    close $channel
    utl::info FLW 42 "clock tree report in $path"
}
