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

    # The shift SDC holds scan_en on the scan flops' SE pins and holds
    # nothing where it finds no scan flop.
    if {$mode eq "shift" && ![llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]]} {
        error "no scan flop found"
    }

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

# -----------------------------------------------------------------------------
# Engine boundary
# -----------------------------------------------------------------------------
# The top's tree drives each engine's clock pin early by the engine's own
# insertion delay, which it takes from the engine's timing view. Timed flat,
# the registers on both sides of every engine port show whether that holds.
# The registers are found by structure (every arc traced), so that both modes
# see the same ones, and slack is taken only from paths that start at them.

# Whether a pin is the clock pin of a flop or memory
proc launches {pin} {
    set found 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "Reg Clk to Q"} {
            set found 1
            break
        }
    }
    $edges finish
    return $found
}

# Clock pin of the flop or memory at a startpoint or endpoint. Ports and
# clock-gate enables give "".
proc register_clock {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    if {[launches $pin]} {
        return $pin
    }
    set found ""
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {setup hold} && [launches [[$edge from] pin]]} {
            set found [[$edge from] pin]
            break
        }
    }
    $edges finish
    return $found
}

# clk arrival in ps at a register's active edge, midway between early and late
proc clk_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        set edge rise
    }
    set arrivals [::clock_arrival::at_vertex $vertex $edge 1]
    if {![dict exists $arrivals clk] || [dict size [dict get $arrivals clk]] != 1} {
        error "no clk arrival at [get_full_name $pin]"
    }
    return [expr {[lindex [dict get $arrivals clk] 1] * 1e12}]
}

# Registers among pins, keyed by clock pin name, inside one engine or the top
proc registers_of {pins engine} {
    set found [dict create]
    foreach pin $pins {
        set name [get_full_name $pin]
        if {$engine eq ""} {
            if {[regexp {^u_engine[0-9]+/} $name]} continue
        } elseif {![string match $engine/* $name]} {
            continue
        }
        set clock [register_clock $pin]
        if {$clock ne ""} {
            dict set found [get_full_name $clock] $clock
        }
    }
    return $found
}

# Count, min, max and mean of arrivals at a set of clock pins
proc spread {clocks side} {
    set values {}
    set missing {}
    foreach pin [dict values $clocks] {
        if {[catch {clk_arrival $pin} value]} {
            lappend missing [get_full_name $pin]
        } else {
            lappend values $value
        }
    }
    if {[llength $missing]} {
        error "no clk arrival at [llength $missing] of [dict size $clocks] registers on the $side,\
            first [lindex $missing 0]"
    }
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

set row_format "%-10s %-13s %6s %7s %7s %7s %6s %7s %7s %7s %7s %8s %8s %6s"
set boundary_rows [list [format $row_format engine direction top min max mean engine min max mean \
    skew setup hold holds]]
if {[catch {
    set top_holds [dict create]
    foreach cell [get_cells -quiet hold*] {
        if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
            dict set top_holds [get_full_name $cell] 1
        }
    }

    foreach engine $engines {
        # Ports with a register on both sides
        set crossing    [dict create in {} out {}]
        set top_side    [dict create in {} out {}]
        set engine_side [dict create in {} out {}]
        foreach pin [get_pins $engine/*] {
            if {[get_property $pin direction] eq "input"} {
                set direction in
                set top [registers_of [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] ""]
                if {![dict size $top]} continue
                set inner [registers_of [get_fanout -from $pin -flat -endpoints_only -trace_arcs all] $engine]
            } else {
                set direction out
                set inner [registers_of [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] $engine]
                if {![dict size $inner]} continue
                set top [registers_of [get_fanout -from $pin -flat -endpoints_only -trace_arcs all] ""]
            }
            if {![dict size $top] || ![dict size $inner]} continue
            dict lappend crossing $direction $pin
            dict set top_side    $direction [dict merge [dict get $top_side $direction] $top]
            dict set engine_side $direction [dict merge [dict get $engine_side $direction] $inner]
        }

        foreach direction {in out} way {"top to engine" "engine to top"} {
            set pins [dict get $crossing $direction]
            if {![llength $pins]} {
                error "$engine has no port with a register on both sides, $way"
            }
            lassign [spread [dict get $top_side $direction] "top side, $engine $way"] \
                top_count top_min top_max top_mean
            lassign [spread [dict get $engine_side $direction] "engine side, $engine $way"] \
                engine_count engine_min engine_max engine_mean
            set launch [dict values [dict get [expr {$direction eq "in" ? $top_side : $engine_side}] $direction]]

            # Worst slack from the launching registers
            set slack {}
            foreach delay {max min} {
                set worst {}
                foreach path_end [find_timing_paths -from $launch -through $pins -path_delay $delay \
                                      -group_path_count 1 -endpoint_path_count 1] {
                    lappend worst [expr {[$path_end slack] * 1e12}]
                }
                if {![llength $worst]} {
                    error "$engine has no timed $delay path $way"
                }
                lappend slack [tcl::mathfunc::min {*}$worst]
            }

            # Top hold buffers on the same paths
            if {$direction eq "in"} {
                set cells [get_fanin -to $pins -flat -only_cells -trace_arcs all]
            } else {
                set cells [get_fanout -from $pins -flat -only_cells -trace_arcs all]
            }
            set holds 0
            foreach cell $cells {
                incr holds [dict exists $top_holds [get_full_name $cell]]
            }

            lappend boundary_rows [format $row_format $engine $way $top_count \
                [format %.1f $top_min] [format %.1f $top_max] [format %.1f $top_mean] $engine_count \
                [format %.1f $engine_min] [format %.1f $engine_max] [format %.1f $engine_mean] \
                [format %+.1f [expr {$engine_mean - $top_mean}]] \
                [format %+.1f [lindex $slack 0]] [format %+.1f [lindex $slack 1]] $holds]
        }
    }

    set channel [open $report a]
    puts $channel "\n# Engine boundary: clk arrival at the port registers in ps (active edge, midway"
    puts $channel "# between early and late), skew as engine mean minus top mean, worst slack in ps of"
    puts $channel "# paths from the launching registers, and top hold buffers on those paths"
    if {$source ne "final"} {
        puts $channel "# Ideal clocks: the arrivals and skew carry no information before the trees."
    }
    puts $channel [join $boundary_rows \n]
    puts $channel "top hold buffers in all: [dict size $top_holds]"
    close $channel
} message]} {
    fail "$label: boundary: $message"
}
foreach row $boundary_rows {
    puts [format "boundary %-5s %-4s %s" $mode $corner $row]
}
puts [format "boundary %-5s %-4s top hold buffers in all: %d" $mode $corner [dict size $top_holds]]

set parasitics [expr {$source eq "final" ? "extracted" : "estimated from placement, ideal clocks"}]
set passed [expr {$setup_wns >= 0 && $hold_wns >= 0}]
puts [format "%s flat %-5s %-4s  setup WNS %8.3f ns  TNS %9.3f ns  hold WNS %8.3f ns  TNS %9.3f ns  (%s)" \
    [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $parasitics]
exit [expr {!$passed}]
