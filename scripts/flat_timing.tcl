# =============================================================================
# flat_timing.tcl
# Flat timing of the top with every engine
# =============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc fail {message} {
    puts "FAIL flat_timing: $message"
    exit 1
}

proc need_file {path} {
    if {![file readable $path] || ![file size $path]} {
        error "missing or empty file $path"
    }
    return $path
}

# Standard-cell Liberty of one corner, every Vt
proc corner_libraries {kit corner} {
    set code [dict get {slow SS fast FF} $corner]
    set libraries {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend libraries [need_file $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $code]]
        }
    }
    return $libraries
}

if {[catch {setting FLAT_STEP} step]} {
    fail $step
}

# =============================================================================
# Estimate step (openroad): netlist and placement parasitics of one level
# =============================================================================
# Until the levels are routed and extracted, each placed database gives its
# netlist and a SPEF estimated from placement with the kit's wire RC. The
# estimate is the same for both corners.
if {$step eq "estimate"} {
    if {[catch {
        set kit      [setting KIT_DIR]
        set database [need_file [setting FLAT_DB]]
        set netlist  [setting FLAT_NETLIST]
        set spef     [setting FLAT_SPEF]

        suppress_message STA 1212
        foreach library [corner_libraries $kit slow] {
            read_liberty $library
        }
        foreach macro {fakeram7_64x21 fakeram7_64x28 fakeregfile_64x64} {
            read_liberty [need_file $kit/lib/NLDM/$macro.lib]
        }
        read_db $database
        source [need_file $kit/setRC.tcl]

        set block [ord::get_db_block]
        set physical {}
        foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
            set signals 0
            foreach mterm [$master getMTerms] {
                incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }

        file mkdir [file dirname $netlist]
        estimate_parasitics -placement -spef_file $spef
        write_verilog -remove_cells $physical $netlist
        need_file $spef
        need_file $netlist
    } message]} {
        fail "estimate: $message"
    }
    puts "flat_timing: [$block getName] netlist and estimated parasitics written from $database"
    exit 0
}

if {$step ne "time"} {
    fail "FLAT_STEP is $step, not estimate or time"
}

# =============================================================================
# Timing step (sta): one mode at one corner
# =============================================================================
if {[catch {
    set kit            [setting KIT_DIR]
    set mode           [setting FLAT_MODE]
    set corner         [setting FLAT_CORNER]
    set source         [setting FLAT_SOURCE]
    set report         [setting FLAT_REPORT]
    set engine_netlist [need_file [setting FLAT_ENGINE_NETLIST]]
    set top_netlist    [need_file [setting FLAT_TOP_NETLIST]]
    set engine_spef    [need_file [setting FLAT_ENGINE_SPEF]]
    set top_spef       [need_file [setting FLAT_TOP_SPEF]]
    set sdc            [need_file constraints/det_top.$mode.sdc]
    if {$source ni {final placed}} {
        error "FLAT_SOURCE is $source, not final or placed"
    }
    set libraries [corner_libraries $kit $corner]
    foreach macro {fakeram7_64x21 fakeram7_64x28 fakeregfile_64x64} {
        lappend libraries [need_file $kit/lib/NLDM/$macro.lib]
    }
} message]} {
    fail $message
}
set label "$mode $corner"

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# The top's netlist holds det_engine as a macro; the engine's netlist read
# ahead of it makes each copy a hierarchical instance.
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
if {[catch {
    suppress_msg 1212
    foreach library $libraries {
        read_liberty $library
    }
    read_verilog $engine_netlist
    read_verilog $top_netlist
    link_design -no_black_boxes det_top
    foreach engine $engines {
        if {![llength [get_cells -quiet $engine/*]]} {
            error "$engine is not linked to the engine's netlist"
        }
    }
} message]} {
    fail "$label: link: $message"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Net names may hold the SPEF's own divider, so it is taken from the file's
# header while the file is read.
proc read_parasitics {spef args} {
    set divider /
    set channel [open $spef r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[regexp {^\*D_NET} $line]} break
    }
    close $channel
    sta::set_path_divider $divider
    set failed [catch {read_spef {*}$args $spef} message]
    sta::set_path_divider /
    if {$failed} {
        error "read_spef $spef: $message"
    }
}

if {[catch {
    foreach engine $engines {
        read_parasitics $engine_spef -path $engine
    }
    read_parasitics $top_spef
} message]} {
    fail "$label: $message"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Routed levels have built trees, so clocks are propagated; placed ones are
# timed with ideal clocks.
set ::clock_tree_built [expr {$source eq "final"}]
if {[catch {
    read_sdc $sdc

    # The engine's own constraints give its SRAMs twice the derate, since they
    # have a typical view only. The top's SDC does not name them.
    set engine_macros [get_lib_cells {*/fakeram7_64x28 */fakeregfile_64x64}]
    set_timing_derate -early -cell_delay 0.90 $engine_macros
    set_timing_derate -late  -cell_delay 1.10 $engine_macros
} message]} {
    fail "$label: $sdc: $message"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
file mkdir [file dirname $report]
if {[catch {
    set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
    set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e9}]
    set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e9}]

    set channel [open $report w]
    puts $channel "# Generated by scripts/flat_timing.tcl, mode $mode, corner $corner, $source databases"
    close $channel
    report_parasitic_annotation -report_unannotated >> $report

    # Clock arrival over the registers of both levels, which the top's own
    # sign-off run does not count inside the engines. Before the trees are
    # built these figures mean nothing, so placed databases skip them.
    if {$source eq "final"} {
        report_clock_latency -include_internal_latency -digits 3 >> $report
        report_clock_skew -setup -digits 3 >> $report
        report_clock_skew -hold -digits 3 >> $report
    }
    report_checks -path_delay max -group_path_count 5 -format end >> $report
    report_checks -path_delay min -group_path_count 5 -format end >> $report
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report
} message]} {
    fail "$label: report: $message"
}

foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "$label: no slack found (no constrained path)"
    }
}

set parasitics [expr {$source eq "final" ? "extracted" : "estimated from placement, ideal clocks"}]
set passed [expr {$setup_wns >= 0 && $hold_wns >= 0}]
puts [format "%s flat %-5s %-4s  setup WNS %8.3f ns  TNS %9.3f ns  hold WNS %8.3f ns  TNS %9.3f ns  (%s)" \
    [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $parasitics]
exit [expr {!$passed}]
