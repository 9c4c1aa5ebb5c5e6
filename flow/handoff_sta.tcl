# =============================================================================
# handoff_sta.tcl
# Hand-off netlists and timing models read in OpenSTA
# =============================================================================

set kit     $::env(KIT_DIR)
set handoff $::env(HANDOFF)
set design  $::env(HANDOFF_DESIGN)
set mode    $::env(HANDOFF_MODE)
set read    $::env(HANDOFF_READ)
set record  $::env(HANDOFF_RECORD)

# The kit's Liberty has timing groups on output ports, which are ignored. The
# SRAMs have a typical view only, which both corners read.
suppress_msg 1212 1140 1111

define_corners slow fast
set tags {slow ss fast ff}

proc kit_libs {corner} {
    set code [dict get {slow SS fast FF} $corner]
    set libs {}
    foreach tag {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            lappend libs $::kit/lib/NLDM/asap7sc7p5t_[format $group $tag $code]
        }
    }
    return $libs
}

# Worst slack of one corner in ps, from the slack summary
proc corner_slack {corner side} {
    sta::redirect_string_begin
    report_checks -path_delay $side -scenes $corner -format slack_only
    set report [sta::redirect_string_end]
    set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $report]
    if {![llength $slacks]} {
        error "handoff: no $side path at $corner"
    }
    return [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
}

proc has_loads {pin} {
    set iterator [$pin connected_pin_iterator]
    set found 0
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {$other ne $pin && [$other is_load]} {
            set found 1
        }
    }
    $iterator finish
    return $found
}

# -----------------------------------------------------------------------------
# Netlist with its parasitics and constraints
# -----------------------------------------------------------------------------
if {$read eq "netlist"} {
    foreach {corner tag} $tags {
        foreach lib [kit_libs $corner] {
            read_liberty -corner $corner $lib
        }
        foreach macro $::env(HANDOFF_MACROS) {
            read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
        }
        if {$design eq "det_top"} {
            read_liberty -corner $corner $handoff/lib/det_engine_${mode}_$tag.lib
        }
    }
    read_verilog $handoff/netlist/$design.v
    link_design $design
    foreach {corner tag} $tags {
        read_spef -corner $corner $handoff/spef/${design}_$tag.spef
    }
    read_sdc $handoff/sdc/$design.$mode.sdc

    # A driver without a load (an unread input port, an unused SRAM output)
    # has no wire to annotate. Every other driver must be annotated in full.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated listed partial]} {
        error "handoff: report_parasitic_annotation gave no counts"
    }
    set loaded {}
    foreach name [regexp -all -inline -line {^ \S+$} $listed] {
        set name [string trim $name]
        if {[has_loads [sta::get_port_pin_error driver $name]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] || $partial} {
        puts $annotation
        error "handoff: [llength $loaded] loaded drivers of $design have no parasitics and $partial have some"
    }

    report_checks -path_delay max -group_path_count 3 -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1

    set cells   [llength [get_cells *]]
    set engines [llength [get_cells -quiet -filter "ref_name == det_engine" *]]
    set summary [format "%s %s netlist: %d instances%s, every loaded driver annotated at both corners (%d drive nothing), setup %.1f ps at SS, hold %.1f ps at FF" \
        $design $mode $cells [expr {$engines ? " ($engines engines)" : ""}] $unannotated \
        [corner_slack slow max] [corner_slack fast min]]

    # Scan plan against the netlist, once for both modes
    if {$mode eq "func"} {
        set channel [open $handoff/scan/$design.stil]
        set plan [read $channel]
        close $channel
        set chains [regexp -all {ScanChain } $plan]
        set names [lmap {line name} [regexp -all -inline {"([^"]+)" !} $plan] {set name}]
        set missing [lmap name $names {if {[llength [get_cells -quiet $name]] == 1} continue; set name}]
        if {!$chains || ![llength $names] || [llength $missing]} {
            error "handoff: scan/$design.stil has $chains chains and [llength $names] cells, of which [llength $missing] are not in the netlist, first {[lrange $missing 0 4]}"
        }
        append summary [format ", scan plan of %d chains whose %d cells are all in it" $chains [llength $names]]
    }
}

# -----------------------------------------------------------------------------
# Timing model in a wrapper
# -----------------------------------------------------------------------------
# The wrapper takes its ports from the hand-off netlist. The slow model must
# be slower than the fast one, which a model written with both corners loaded
# is not.
if {$read eq "model"} {
    foreach {corner tag} $tags {
        read_liberty -corner $corner $handoff/lib/${design}_${mode}_$tag.lib
    }

    set channel [open $handoff/netlist/$design.v]
    set netlist [read $channel]
    close $channel
    if {![regexp "(?:^|\n)module $design\\M.*?\nendmodule" $netlist module]} {
        error "handoff: $handoff/netlist/$design.v has no module $design"
    }
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $module]
    set ports {}
    set lines {}
    foreach {line direction range name} $declarations {
        lappend ports $name
        lappend lines "  $direction $range$name;"
    }
    if {![llength $ports]} {
        error "handoff: module $design declares no ports"
    }

    set wrapper $::env(HANDOFF_WORK)/${design}_${mode}_model.v
    set channel [open $wrapper w]
    puts $channel "module ${design}_model ([join $ports {, }]);"
    puts $channel [join $lines "\n"]
    puts $channel "  $design u_model ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $wrapper
    link_design ${design}_model

    set channel [open $handoff/sdc/$design.$mode.sdc]
    foreach line [split [read $channel] "\n"] {
        if {[string match "create_clock *" $line]} {
            eval $line
        }
    }
    close $channel
    # Ports are timed against the first clock only, so any other clock is
    # kept apart from it.
    set groups {}
    foreach clock [all_clocks] {
        lappend groups -group $clock
    }
    if {[llength $groups] > 2} {
        set_clock_groups -asynchronous {*}$groups
    }
    set main_clock [lindex [all_clocks] 0]
    set_input_delay  0 -clock $main_clock [all_inputs -no_clocks]
    set_output_delay 0 -clock $main_clock [all_outputs]

    report_checks -path_delay max -group_path_count 3 -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1

    set slow_setup [corner_slack slow max]
    set fast_setup [corner_slack fast max]
    if {$slow_setup >= $fast_setup} {
        error "handoff: the SS model of $design is no slower than the FF one ($slow_setup and $fast_setup ps)"
    }
    set summary [format "%s %s timing model: %d ports linked in a wrapper, worst setup slack %.1f ps at SS and %.1f ps at FF" \
        $design $mode [llength [get_ports *]] $slow_setup $fast_setup]

    # Scan ports in the shift mode: a setup and a hold check on every scan
    # input and a clock-to-output arc on every scan output, at both corners,
    # against whichever clock the model gives them.
    if {$mode eq "shift"} {
        set scan_inputs  [get_ports -quiet scan_in*]
        set scan_outputs [get_ports -quiet scan_out*]
        if {![llength $scan_inputs] || [llength $scan_inputs] != [llength $scan_outputs]} {
            error "handoff: the model of $design has [llength $scan_inputs] scan inputs and [llength $scan_outputs] scan outputs"
        }
        foreach clock [all_clocks] {
            set_input_delay  0 -clock $clock -add_delay $scan_inputs
            set_output_delay 0 -clock $clock -add_delay $scan_outputs
        }
        set missing {}
        foreach {direction ports} [list -from $scan_inputs -to $scan_outputs] {
            foreach port $ports {
                foreach side {max min} {
                    foreach corner {slow fast} {
                        sta::redirect_string_begin
                        report_checks $direction $port -path_delay $side -scenes $corner -format end
                        set report [sta::redirect_string_end]
                        if {![regexp -line {^\S+\s+(?:\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $report]} {
                            lappend missing "[get_full_name $port] $side $corner"
                        }
                    }
                }
            }
        }
        if {[llength $missing]} {
            error "handoff: the shift model of $design lacks [llength $missing] of its [expr {4 * ([llength $scan_inputs] + [llength $scan_outputs])}] scan port checks, first {[lrange $missing 0 5]}"
        }
        append summary [format ", setup and hold on all %d scan inputs and clock-to-output on all %d scan outputs at both corners" \
            [llength $scan_inputs] [llength $scan_outputs]]
    }
}

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
set channel [open $record w]
puts $channel "OpenSTA  $summary"
close $channel
puts $summary
