# =============================================================================
# eco_flat_reference.tcl
# Flat port reference pins of one corner
# =============================================================================

# Flat timing reads the netlists of both levels, so the SDC chooses each
# clock's port reference among the registers of the engines too, whose mean
# arrival can lie before the top's. In run G8 the flat pins came 6.4 ps (FF)
# before the top's sign-off pin, and flat hold missed at the west sample
# ports by 4.1 ps where sign-off passed. This session builds the flat design
# from the ECO round's netlist and extraction, reads the SDC, and writes for
# each clock the flat pin and its arrival less that of the round's own pin,
# one line per clock.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set kit    [setting KIT_DIR]
set corner [setting FLOW_CORNERS]
set code   [dict get {slow SS fast FF} $corner]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $code]
    }
}
foreach macro {fakeram7_64x21 fakeram7_64x28 fakeregfile_64x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}
read_verilog [setting REFERENCE_ENGINE_NETLIST]
read_verilog [setting REFERENCE_TOP_NETLIST]
link_design -no_black_boxes det_top

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Each engine copy takes the engine's extraction under its instance path.
# The divider comes from the file's header, since net names may hold it.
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

foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
    if {![llength [get_cells -quiet $engine/*]]} {
        error "$engine is not linked to the engine's netlist"
    }
    read_parasitics [setting REFERENCE_ENGINE_SPEF] -path $engine
}
read_parasitics [setting REFERENCE_TOP_SPEF]

# -----------------------------------------------------------------------------
# Reference pins
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
array unset ::clock_arrival::chosen
read_sdc [setting REFERENCE_SDC]

proc arrival {pin clock} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock]} {
        error "no propagated $clock at [get_full_name $pin]"
    }
    return [lindex [dict values [dict get $arrivals $clock]] 0]
}

# Arrivals brought up to date after the SDC
sta::worst_slack_cmd max
set output [open [setting REFERENCE_OUTPUT].partial w]
dict for {clock name} [setting REFERENCE_PINS] {
    set ours [get_pins $name]
    set theirs {}
    foreach key [array names ::clock_arrival::chosen $clock,*] {
        set theirs $::clock_arrival::chosen($key)
    }
    if {$theirs eq ""} {
        error "the flat SDC chose no reference pin for $clock"
    }
    puts $output [list $clock [get_full_name $theirs] [expr {[arrival $theirs $clock] - [arrival $ours $clock]}]]
}
close $output
file rename -force [setting REFERENCE_OUTPUT].partial [setting REFERENCE_OUTPUT]
