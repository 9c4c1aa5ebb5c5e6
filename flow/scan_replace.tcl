# =============================================================================
# scan_replace.tcl
# Scan flop swap and chain stitching by odb
# =============================================================================

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of the same drive and flavour, with SE on the
# enable port's net. Until scan_stitch, SI shares the D net, so that every
# endpoint stays constrained and placement sees no extra net. The masters
# differ in their pin count, so dbInst swapMaster refuses them and each flop
# is rebuilt under its own name. A flop left without a twin stops the stage.
proc scan_replace {enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set enable_term [$block findBTerm $enable_port]
    if {$enable_term eq "NULL"} {
        error "scan_replace: no port $enable_port"
    }
    set enable_net [$enable_term getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $enable_port]
        $enable_term connect $enable_net
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_(?:L|R|SL))$} $name -> drive suffix]} continue
        set twin [$db findMaster SDFH${drive}_$suffix]
        if {$twin eq "NULL"} {
            error "scan_replace: no scan twin SDFH${drive}_$suffix for $name"
        }

        set instance_name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $block $twin $instance_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        if {[dict get $nets D] ne "NULL"} {
            [$scan_flop findITerm SI] connect [dict get $nets D]
        }
        incr swapped
    }

    set left 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
            utl::warn FLW 1 "scan_replace: [$inst getName] ([$master getName]) has no scan twin"
            incr left
        }
    }
    if {$left} {
        error "scan_replace: $left flops could not be swapped"
    }
    utl::info FLW 2 "scan_replace: $swapped flops swapped to SDFH"
    return $swapped
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# Scan flops reached from a clock port, through clock gates and buffers.
proc scan_flops_of_clock {clock_port} {
    set block [ord::get_db_block]
    set term  [$block findBTerm $clock_port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "scan_stitch: no clock port $clock_port"
    }
    set flops {}
    set queue [list [$term getNet]]
    set seen  [dict create]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {^(ICG|BUF|CKBUF|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $flops
}

# Splits the clock's scan flops into one chain per port pair: vertical strips
# by x, each walked upwards in rows of the given height, alternating in x.
# A flop whose name matches avoid_last never ends a chain (a synchronizer's
# first stage).
proc scan_stitch {clock_port in_ports out_ports {row_um 5.0} {avoid_last ""}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    if {[llength $in_ports] != [llength $out_ports] || ![llength $in_ports]} {
        error "scan_stitch: port lists differ in length or are empty"
    }
    set flops [scan_flops_of_clock $clock_port]
    set count [llength $in_ports]
    if {[llength $flops] < $count} {
        error "scan_stitch: [llength $flops] scan flops on $clock_port for $count chains"
    }

    set placed {}
    foreach inst $flops {
        if {![$inst isPlaced]} {
            error "scan_stitch: [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        lappend placed [list $x $y $inst]
    }
    set placed [lsort -integer -index 0 $placed]

    set total [llength $placed]
    set row [expr {round($row_um * $dbu)}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set keyed {}
        foreach item [lrange $placed $first $last] {
            lassign $item x y inst
            set band [expr {$y / $row}]
            set along [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $band $along [$inst getName] $inst]
        }
        set ordered {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
            lappend ordered [lindex $item 3]
        }
        if {$avoid_last ne ""} {
            for {set i [expr {[llength $ordered] - 1}]} {$i > 0} {incr i -1} {
                if {![string match $avoid_last [[lindex $ordered $i] getName]]} break
            }
            if {$i == 0} {
                error "scan_stitch: every flop of chain $chain matches $avoid_last"
            }
            set ordered [concat [lrange $ordered 0 $i-1] [lrange $ordered $i+1 end] [list [lindex $ordered $i]]]
        }
        lappend chains $ordered
    }

    foreach ordered $chains in_port $in_ports out_port $out_ports {
        set in_term [$block findBTerm $in_port]
        set out_term [$block findBTerm $out_port]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "scan_stitch: no port $in_port or $out_port"
        }

        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block $in_port]
            $in_term connect $previous
        }
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [scan_output_net $inst]
        }

        # The RTL ties the scan output low, so the port leaves that net, and a
        # tie cell left without loads goes too.
        set tied [$out_term getNet]
        if {$tied ne "NULL"} {
            $out_term disconnect
            scan_remove_idle_tie $tied
        }
        $out_term connect $previous
        lappend ::scan_plan [list $in_port $out_port $clock_port [lmap inst $ordered {$inst getName}]]
        utl::info FLW 3 "scan_stitch: $in_port to $out_port through [llength $ordered] flops"
    }
}

# -----------------------------------------------------------------------------
# Stitching along the tree
# -----------------------------------------------------------------------------
# Once the tree is built, each chain keeps its flops and ports but takes a
# new order, so that a link joins two flops on one leaf net wherever it can.
# A link across leaf nets sees their skew and got hold buffers; one inside a
# leaf has met hold with margin. The leaf groups are walked nearest first
# from the chain's input, and each group's flops nearest first.
proc scan_restitch {in_ports out_ports {avoid_last ""}} {
    set block [ord::get_db_block]
    set path  [flow_setting FLOW_REPORTS]/scan_links.rpt
    set first [expr {![info exists ::scan_link_report]}]
    set ::scan_link_report 1
    set channel [open $path [expr {$first ? "w" : "a"}]]
    if {$first} {
        puts $channel "# Generated by flow/scan_replace.tcl at stitching along the tree"
        puts $channel [format "%-14s %-14s %6s %6s %7s %7s" input output flops groups "across" "after"]
    }

    foreach in_port $in_ports out_port $out_ports {
        set flops [trace_chain $in_port $out_port $avoid_last]
        set head  [[[lindex $flops 0] findITerm SI] getNet]
        set tail  [scan_tail_pin [lindex $flops end] $out_port]
        set before [scan_links_across $flops]

        # Leaf groups and the walk's start
        set groups [dict create]
        foreach inst $flops {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        lassign [scan_net_origin $head] x y

        set ordered {}
        set left [dict keys $groups]
        while {[llength $left]} {
            set best ""
            foreach name $left {
                foreach inst [dict get $groups $name] {
                    set distance [scan_distance $inst $x $y]
                    if {$best eq "" || $distance < $nearest} {
                        set best $name
                        set nearest $distance
                    }
                }
            }
            set members [dict get $groups $best]
            set left [lsearch -all -inline -not -exact $left $best]
            while {[llength $members]} {
                set pick 0
                set nearest ""
                for {set i 0} {$i < [llength $members]} {incr i} {
                    set distance [scan_distance [lindex $members $i] $x $y]
                    if {$nearest eq "" || $distance < $nearest} {
                        set pick $i
                        set nearest $distance
                    }
                }
                set inst [lindex $members $pick]
                set members [lreplace $members $pick $pick]
                lappend ordered $inst
                lassign [$inst getLocation] x y
            }
        }

        if {$avoid_last ne ""} {
            for {set i [expr {[llength $ordered] - 1}]} {$i > 0} {incr i -1} {
                if {![string match $avoid_last [[lindex $ordered $i] getName]]} break
            }
            if {$i == 0} {
                error "scan_restitch: every flop from $in_port matches $avoid_last"
            }
            set ordered [concat [lrange $ordered 0 $i-1] [lrange $ordered $i+1 end] [list [lindex $ordered $i]]]
        }

        # Rewiring, then the buffers that fed only a scan input go
        set idle {}
        set previous $head
        foreach inst $ordered {
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne $previous} {
                if {$old ne "NULL"} {
                    $si disconnect
                    lappend idle $old
                }
                $si connect $previous
            }
            set previous [scan_output_net $inst]
        }
        if {[$tail getNet] ne $previous} {
            set old [$tail getNet]
            $tail disconnect
            $tail connect $previous
            lappend idle $old
        }
        set removed [scan_remove_idle_buffers $idle]

        set after [scan_links_across $ordered]
        set root  [scan_clock_port [lindex $ordered 0]]
        lappend ::scan_plan [list $in_port $out_port $root [lmap inst $ordered {$inst getName}]]
        puts $channel [format "%-14s %-14s %6d %6d %7d %7d" $in_port $out_port [llength $ordered] \
            [dict size $groups] $before $after]
        utl::info FLW 5 [format "scan_restitch: %s to %s, %d flops on %d leaf nets, %d links across leaf nets before and %d after, %d idle buffers removed" \
            $in_port $out_port [llength $ordered] [dict size $groups] $before $after $removed]
    }
    close $channel
}

proc scan_distance {inst x y} {
    lassign [$inst getLocation] fx fy
    return [expr {abs($fx - $x) + abs($fy - $y)}]
}

proc scan_links_across {flops} {
    set across 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
            incr across
        }
    }
    return $across
}

# The clock port behind a flop, through the tree's buffers and gates
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set terms [$net getBTerms]
        if {[llength $terms]} {
            return [[lindex $terms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input ""
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getName] in {A CLK}} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq "" || $input eq "NULL"} break
        set net $input
    }
    error "scan_restitch: no clock port behind [$inst getName]"
}

# Where a chain's input net is driven from: its port or its driving cell
proc scan_net_origin {net} {
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "scan_restitch: [$net getName] has no driver"
}

# The pin on a chain's last net that leads to its output port: the port
# itself, or the input of the buffers that drive it one after another. Any
# other load on the way stops the stage, since moving it would move logic
# with the chain's end.
proc scan_tail_pin {inst out_port} {
    set last [[$inst findITerm QN] getNet]
    set pin  [[ord::get_db_block] findBTerm $out_port]
    set net  [$pin getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq $last} {
            return $pin
        }
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads != 1 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
    error "scan_restitch: no lone path from [$inst getName] to $out_port"
}

# Buffers and inverters left without a load once the scan inputs moved, and
# the nets they drove
proc scan_remove_idle_buffers {nets} {
    set block [ord::get_db_block]
    set names [lsort -unique [lmap net $nets {$net getName}]]
    set removed 0
    while {[llength $names]} {
        set net   [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend names [$input getName]
        }
    }
    return $removed
}

# -----------------------------------------------------------------------------
# Scan plan
# -----------------------------------------------------------------------------
# Every chain as stitched, in the ScanStructures block of STIL (IEEE 1450),
# which pattern generation reads. Each SDFH cell drives the next scan input
# from QN, so a "!" stands between every two cells and before the output.
set ::scan_plan {}

proc scan_plan_write {path enable_port} {
    set channel [open $path.partial w]
    puts $channel "STIL 1.0;"
    puts $channel ""
    puts $channel "// Generated by flow/scan_replace.tcl at chain stitching"
    puts $channel "ScanStructures \{"
    foreach chain $::scan_plan {
        lassign $chain in_port out_port clock_port names
        puts $channel "  ScanChain \"$in_port\" \{"
        puts $channel "    ScanLength [llength $names];"
        puts $channel "    ScanIn \"$in_port\";"
        puts $channel "    ScanOut \"$out_port\";"
        puts $channel "    ScanEnable \"$enable_port\";"
        puts $channel "    ScanMasterClock \"$clock_port\";"
        puts $channel "    ScanCells"
        foreach name $names {
            puts $channel "      \"$name\" !"
        }
        puts $channel "    ;"
        puts $channel "  \}"
    }
    puts $channel "\}"
    close $channel
    file rename -force $path.partial $path
    utl::info FLW 4 "scan plan: [llength $::scan_plan] chains written to $path"
}

proc scan_remove_idle_tie {net} {
    if {[llength [$net getBTerms]]} return
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} return
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} return
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# The flop's QN net; a flop whose output is unread gets one.
proc scan_output_net {inst} {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $qn connect $net
    }
    return $net
}
