# =============================================================================
# scan_trace.tcl
# Scan chain tracing through repair buffers
# =============================================================================

# The next scan flop reached from a net, through buffers and inverters that
# repair may have put on the chain, or else the output port that ends it. A
# flop's output can feed a port buffer as well as the next scan input behind
# a hold buffer, so the whole buffer tree is searched before a port counts.
proc chain_next {net} {
    set queue [list $net]
    set port  ""
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && $port eq ""} {
                set port [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    if {$port ne ""} {
        return [list port $port]
    }
    return {}
}

# Follows a chain from its input port and returns its flops. Any break, a
# loop, a chain that ends on another port or on a flop whose name matches
# avoid_last stops the stage.
proc trace_chain {in_port out_port avoid_last} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm $in_port] getNet]
    set flops {}
    set seen  [dict create]
    while 1 {
        set next [chain_next $net]
        if {![llength $next]} {
            error "scan: the chain from $in_port breaks after [llength $flops] flops"
        }
        lassign $next kind item
        if {$kind eq "port"} {
            if {$item ne $out_port} {
                error "scan: the chain from $in_port ends on $item"
            }
            break
        }
        if {[dict exists $seen [$item getName]]} {
            error "scan: the chain from $in_port loops at [$item getName]"
        }
        dict set seen [$item getName] 1
        lappend flops $item
        set net [[$item findITerm QN] getNet]
    }
    if {![llength $flops]} {
        error "scan: the chain from $in_port holds no flop"
    }
    set last [[lindex $flops end] getName]
    if {[string match $avoid_last $last]} {
        error "scan: the chain from $in_port ends on $last"
    }
    return $flops
}
