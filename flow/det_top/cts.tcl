# =============================================================================
# cts.tcl
# Top-level clock trees and post-tree repair
# =============================================================================

source flow/det_top/post_tree.tcl
source flow/scan_replace.tcl

load_top [flow_setting FLOW_INPUT]
read_constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set buffer     [flow_setting TOP_CLOCK_BUFFER]
set clock_net  [$block findNet clk]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# -----------------------------------------------------------------------------
# Scan outputs
# -----------------------------------------------------------------------------
# The RTL drives the top's own scan outputs low through a buffer, and the
# stitch moved each port onto its chain's last net but left that buffer
# driving a net of the port's name, so the netlist has two drivers there.
# The buffer becomes the port's output buffer, and a tie cell left without
# loads goes.
foreach port {scan_out[16] scan_out[17] scan_out[18] scan_out[19]} {
    set term  [$block findBTerm $port]
    set chain [$term getNet]
    set old   [$block findNet $port]
    if {$old eq "NULL" || $old eq $chain} continue
    set port_buffer ""
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]] || [llength [$old getITerms]] != 1} {
        error "cts: $port has a second net of its name that is not a lone buffer's output"
    }
    set tied [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $chain
    $term disconnect
    $term connect $old
    if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[regexp {^TIE(HI|LO)} [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }
    }
    utl::info FLW 69 "cts: $port driven through [$port_buffer getName] again"
}

# -----------------------------------------------------------------------------
# Branches
# -----------------------------------------------------------------------------
# The clk registers stand in a tall west strip, a wide south strip and the
# east column, around the engines. One H-tree over that outline spread the
# free registers by 190 ps. Instead the sinks are split into compact groups,
# and every group, the clock gate of the output stage and each engine get a
# branch of their own. All branch drivers stand beside the port on one short
# net, so that a delay added ahead of one driver moves that branch alone.
set span          [flow_setting TOP_GROUP_SPAN]
set branch_master [[ord::get_db] findMaster [flow_setting TOP_BRANCH_BUFFER]]

# Groups of {iterm x y} by halving the longer side of their box until each
# fits in a square of the span
proc split_sinks {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] < 2 || max($dx, $dy) <= [um $::span]} {
        return [list $sinks]
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set values [expr {$index == 1 ? $xs : $ys}]
    set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
    set low  {}
    set high {}
    foreach sink $sinks {
        if {[lindex $sink $index] <= $middle} {
            lappend low $sink
        } else {
            lappend high $sink
        }
    }
    return [concat [split_sinks $low] [split_sinks $high]]
}

set engine_pins {}
set gate_pins   {}
set sinks       {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "det_engine"} {
        lappend engine_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    $iterm disconnect
}
if {[llength $engine_pins] != 4} {
    error "cts: expected 4 engine clock pins on clk, found [llength $engine_pins]"
}

# A clock buffer at {x y}, fed from net "from" and driving a new clock net
proc clock_buffer {name master from x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block $master $name]
    set net   [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set port_box  [[$block findBTerm clk] getBBox]
set port_x    [expr {[$port_box xMax] + [um 3.0]}]
set port_y    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root      [clock_buffer clkbuf_root $branch_master $clock_net $port_x $port_y]
set root_net  [[$root findITerm Y] getNet]

# Branch drivers in a column east of the root
set branches [dict create]
set index    0
proc branch_driver {name kind} {
    global index branches root_net branch_master port_x port_y
    set y [expr {$port_y + ($index - 6) * [um 1.08]}]
    set inst [clock_buffer $name $branch_master $root_net [expr {$port_x + [um 3.0]}] $y]
    dict set branches $name $kind
    incr index
    return [[$inst findITerm Y] getNet]
}

# Repeaters from a branch driver's net towards {x y}, along y first and then
# x, no more than the clock wire length apart. Cell delay rather than wire
# delay then sets the branch, so that a balance made at the slow corner
# holds at the fast one. Returns the net at the far end.
proc repeat_towards {name net x y} {
    global branch_master
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [$driver getLocation] from_x from_y
    set length [expr {abs($y - $from_y) + abs($x - $from_x)}]
    set count  [expr {int(ceil($length / double([um [flow_setting TOP_CLOCK_WIRE]]))) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
        set along [expr {$length * $k / ($count + 1)}]
        if {$along <= abs($y - $from_y)} {
            set step_x $from_x
            set step_y [expr {$from_y + ($y > $from_y ? $along : -$along)}]
        } else {
            set rest   [expr {$along - abs($y - $from_y)}]
            set step_x [expr {$from_x + ($x > $from_x ? $rest : -$rest)}]
            set step_y $y
        }
        set repeater [clock_buffer ${name}_repeater$k $branch_master $net $step_x $step_y]
        set net [[$repeater findITerm Y] getNet]
    }
    return $net
}

set group_nets {}
set groups     [split_sinks $sinks]
foreach group $groups {
    set net [branch_driver clkbuf_group_[llength $group_nets] group]
    foreach sink $group {
        [lindex $sink 0] connect $net
    }
    lappend group_nets [$net getName]
}
foreach iterm $gate_pins {
    lassign [$iterm getAvgXY] found x y
    $iterm connect [repeat_towards clkbuf_gate [branch_driver clkbuf_gate gate] $x $y]
}
# An engine's clock pin can carry a large load (the placed engine's view has
# no tree behind it, 424 fF), so a second buffer stands right under the pin
# on the engine's south edge.
foreach iterm $engine_pins {
    set engine [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    set net    [repeat_towards clkbuf_$engine [branch_driver clkbuf_$engine engine] $x [expr {$y - [um 2.5]}]]
    set pin_buffer [clock_buffer clkbuf_${engine}_pin $branch_master $net $x [expr {$y - [um 2.5]}]]
    $iterm connect [[$pin_buffer findITerm Y] getNet]
}
utl::info FLW 70 "cts: [llength $sinks] clk sinks in [llength $groups] groups, [llength $gate_pins] clock gate, 4 engines"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# BUFx12 trees under each group's driver, the clock gate and hclk, which
# enters on the south edge. The branch drivers are of another size, because
# the builder leaves alone a net that already holds one of its own buffers.
# The reorder banks are sinks of the groups in the east column, and the
# builder balances them against the registers of their group. Any clock
# wire still longer than the platform's limit gets repeaters afterwards.
clock_tree_synthesis \
    -root_buf $buffer \
    -buf_list $buffer \
    -clk_nets [concat $group_nets output_clock hclk] \
    -sink_clustering_enable
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------
# Every branch is brought to the latest one: a group by the mean latency of
# its registers and banks, an engine by its clock pin plus its
# own insertion delay, so that the registers on both sides of every engine
# port see the same edge. Delay is added one small buffer (about 23 ps at
# the slow corner) at a time ahead of the branch's driver. The target stays
# that of the first round, and a branch takes a buffer only while it is
# short by more than the tolerance, about half a buffer, so that an
# overshoot never raises the others.
set step        [flow_setting TOP_BALANCE_STEP]
set delay_cell  BUFx2_ASAP7_75t_R
set inside      [engine_insertion slow]

# Sink clock pins under a net, through buffers and inverters
proc sinks_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$master isBlock] || [$iterm isClocked]} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

proc branch_latency {name kind} {
    set inst [[ord::get_db_block] findInst $name]
    if {$kind eq "engine"} {
        return [expr {[clock_latency_at [get_pins u_engine[string index $name end]/clk] clk slow] + $::inside}]
    }
    set pins [sinks_below [[$inst findITerm Y] getNet]]
    if {![llength $pins]} {
        error "cts: branch $name reaches no clock pin"
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_latency_at [get_pins $pin] clk slow]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set delays   0
set added_to [dict map {name kind} $branches {list}]
for {set round 1} {$round <= 40} {incr round} {
    sta::worst_slack_cmd max
    set latencies [dict create]
    dict for {name kind} $branches {
        dict set latencies $name [branch_latency $name $kind]
    }
    if {$round == 1} {
        set target [tcl::mathfunc::max {*}[dict values $latencies]]
    }
    set early {}
    dict for {name latency} $latencies {
        if {$latency < $target - $step} {
            lappend early $name
        }
    }
    utl::info FLW 72 [format "cts: round %d, target %.1f ps, branches from %.1f to %.1f ps, %d early" \
        $round $target [tcl::mathfunc::min {*}[dict values $latencies]] \
        [tcl::mathfunc::max {*}[dict values $latencies]] [llength $early]]
    if {![llength $early]} break

    foreach name $early {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set delay clkdelay_$delays
        insert_buffer -load_pins [get_pins $name/A] -buffer_cell $delay_cell \
            -buffer_name $delay -net_name ${delay}_clk \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        dict lappend added_to $name $delay
        incr delays
    }
    estimate_parasitics -placement
}
if {$round > 40} {
    error "cts: the branches did not balance in 40 rounds"
}

set channel [open [flow_setting FLOW_REPORTS]/5_cts_branches.rpt w]
puts $channel "# Generated by flow/det_top/cts.tcl"
puts $channel "# clk branches after balancing: latency in ps at the slow corner (engines include their own insertion delay)"
puts $channel [format "%-26s %-7s %9s %6s" branch kind latency delays]
dict for {name kind} $branches {
    puts $channel [format "%-26s %-7s %9.1f %6d" $name $kind [dict get $latencies $name] \
        [llength [dict get $added_to $name]]]
}
close $channel
utl::info FLW 73 "cts: $delays delay buffers added ahead of early branches"

supply_connections
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree 5_0_tree

# -----------------------------------------------------------------------------
# Scan chains along the trees
# -----------------------------------------------------------------------------
scan_restitch {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]} *first_stage*
scan_restitch {scan_in[19]} {scan_out[19]} *first_stage*
scan_plan_write [flow_setting FLOW_REPORTS]/scan_plan.stil scan_en

# -----------------------------------------------------------------------------
# Repair on the built trees
# -----------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival, so the SDC
# is read again with the tree marked as built.
read_top_constraints
estimate_parasitics -placement

repair_design -max_wire_length [flow_setting TOP_MAX_WIRE]
estimate_parasitics -placement

# Setup is repaired with scan_en held low. Released, it would time the scan
# enable into every flop at the functional period, which neither mode does.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [flow_setting TOP_SETUP_MARGIN] -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [flow_setting TOP_HOLD_MARGIN] -setup_margin [flow_setting TOP_SETUP_MARGIN] \
    -max_buffer_percent 40
estimate_parasitics -placement

# Legalization without optimize_mirroring, which breaks ties between nets by
# their memory addresses, so two clean runs gave some cells other orientations.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Checks, checkpoint and reports
# -----------------------------------------------------------------------------
supply_connections
check_macros
check_supplies
check_constraints
report_clock_tree 5_cts
report_chains 5_cts
report_top_stage 5_cts
write_checkpoint [flow_setting FLOW_OUTPUT]
