# =============================================================================
# synth.tcl
# Yosys synthesis of one level onto ASAP7
# =============================================================================

yosys -import

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth: $name is not set"
    }
    return $default
}

set top        [setting SYNTH_TOP]
set files      [setting SYNTH_FILES]
set blackboxes [setting SYNTH_BLACKBOXES none]
set macros     [setting SYNTH_MACROS]
set kit        [setting KIT_DIR]
set period_ps  [setting SYNTH_PERIOD_PS]
set netlist    [setting SYNTH_NETLIST]
set reports    [setting SYNTH_REPORTS]

file mkdir [file dirname $netlist] $reports

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Mapping is done at the slow corner, which sets the clock.
proc slow_libs {vt} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    set libs {}
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $::kit/lib/NLDM/asap7sc7p5t_[format $group $tag]
    }
    return $libs
}

foreach vt {L R SL} {
    foreach lib [slow_libs $vt] {
        read_liberty -lib $lib
    }
}
foreach macro $macros {
    read_liberty -lib $kit/lib/NLDM/$macro.lib
}

# Tiny cells congest the pins, clock gates and scan flops are placed by the
# RTL and the scan step, and DFFHQx4 has no scan twin.
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*} {
    lappend dont_use_args -dont_use $pattern
}

# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module $macros {
    lappend slang_args --blackboxed-module $module
}
if {$blackboxes ne "none"} {
    foreach module $blackboxes {
        lappend slang_args --blackboxed-module $module
    }
}
read_slang {*}$slang_args {*}$files
setattr -unset init

hierarchy -check -top $top

# read_slang turns a black-boxed block's localparams into parameters of its
# instances, which the netlist and the cell count cannot carry.
if {$blackboxes ne "none"} {
    foreach module $blackboxes {
        set dump [file join $reports blackbox_$module.il]
        tee -q -o $dump dump $top/t:$module
        set names {}
        foreach line [split [read [set channel [open $dump]]] "\n"] {
            if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
                lappend names $name
            }
        }
        close $channel
        file delete $dump
        foreach name [lsort -unique $names] {
            setparam -unset $name $top/t:$module
        }
    }
}

# Clock gates stay as the wrapper instantiates them.
setattr -set keep 1 t:ICG*

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------
# Register arrays become one flop per word before synth's memory pass can
# widen them. Widened arrays were named by row, so sign-off's RTL match paired
# the wrong words (run E5).
memory_collect
memory_map

# No full-adder map: adders keep yosys's Kogge-Stone carry network and ABC
# maps them with the surrounding logic, which is faster at the slow corner.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Registers keep their RTL names through mapping.
yosys rename -wire t:*DFF*
opt -purge

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------
# Flops map to DFFHQN, whose scan twins are SDFH. The design has no
# asynchronous reset, so every flop goes on a chain.
dfflibmap -liberty [lindex [slow_libs L] end] {*}$dont_use_args
opt

set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

# ABC gets LVT and SLVT only. Given RVT it takes the slower flavour at equal
# area, and timing repair can still swap cells to RVT or SLVT later.
set liberty_args {}
foreach vt {L SL} {
    foreach lib [slow_libs $vt] {
        lappend liberty_args -liberty $lib
    }
}
abc -D $period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
tee -o $reports/synth_check.txt check -mapped -assert

set stat_args {}
foreach vt {L R SL} {
    foreach lib [slow_libs $vt] {
        lappend stat_args -liberty $lib
    }
}
foreach macro $macros {
    lappend stat_args -liberty $kit/lib/NLDM/$macro.lib
}
tee -q -o $reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $netlist

# Cell count by kind and flavour, from the netlist as written
set counts [dict create]
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\S+\s*\($} $line -> cell]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
        dict incr counts cells
        dict incr counts $vt
        if {[regexp {^(DFF|SDF|ASYNC)} $cell]} { dict incr counts flops }
        if {[regexp {^ICG} $cell]} { dict incr counts clock_gates }
        if {[regexp {^(BUF|TIEHI|TIELO)} $cell]} { dict incr counts buffers_ties }
    } elseif {$cell in $macros} {
        dict incr counts macros
    } elseif {[lsearch -exact $blackboxes $cell] >= 0} {
        dict incr counts blocks
    } else {
        close $channel
        error "synth: unexpected cell $cell in the netlist"
    }
}
close $channel

set area 0.0
set channel [open $reports/synth_stat.txt r]
while {[gets $channel line] >= 0} {
    regexp {Chip area for (?:top )?module '\\?[^']+':\s+([0-9.]+)} $line -> area
}
close $channel

set channel [open $reports/synth_cells.txt w]
puts $channel "# Generated by flow/synth.tcl"
puts $channel [format "%-16s %s" design $top]
foreach key {cells flops clock_gates buffers_ties L R SL macros blocks} {
    puts $channel [format "%-16s %d" $key [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
}
set cells [expr {[dict exists $counts cells] ? [dict get $counts cells] : 0}]
set slvt  [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
puts $channel [format "%-16s %.1f" slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
puts $channel [format "%-16s %.1f" area_um2 $area]
close $channel
