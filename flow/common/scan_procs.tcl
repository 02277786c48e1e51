# Scan procedures: flop swap, clock domains, stitching by location

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "port $name has no net"
    }
    return $net
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries read"
    }
    return $master
}

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# Swap every plain flop for its scan twin, with the scan enable joined and
# the scan input left for the stitching. OpenDB swaps masters only between
# cells of the same pins, so each flop is built again under its own name.
proc swap_scan_flops {scan_enable_port} {
    lassign $::kit(scan_swap) pattern replacement
    set enable [port_net $scan_enable_port]
    set swapped 0
    set left {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![regexp $pattern $name]} {
            if {[$master isSequential] && ![$master isBlock] && ![string match SDF* $name] && ![string match ICG* $name]} {
                lappend left "[$inst getName] ($name)"
            }
            continue
        }
        set scan_master [find_master [regsub $pattern $name $replacement]]
        set old_name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        set status [$inst getPlacementStatus]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create [block] $scan_master $old_name]
        foreach {pin net} $connections {
            [iterm_of $scan $pin] connect $net
        }
        [iterm_of $scan SE] connect $enable
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setOrient $orientation
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    if {[llength $left]} {
        puts "scan: [llength $left] sequential cells without a scan twin, such as [lrange $left 0 4]"
    }
    return [list $swapped $left]
}

# Clock port that a pin's clock comes from, through buffers, inverters and gates
proc clock_root {iterm} {
    set seen 0
    while {$seen < 64} {
        incr seen
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
                set next $candidate
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

proc scan_flops {} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set skip 0
        foreach exclude $::flow(scan_exclude) {
            if {[string match $exclude [$inst getName]]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend flops $inst
        }
    }
    return $flops
}

# Flops in one snake over the core: bands of a fixed height, west to east in
# even bands and back in odd ones.
proc snake_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [instance_centre $inst] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Flops that share a clock net follow each other, so that a chain seldom
# steps between branches of the tree, whose skew the shift path would have
# to make up with hold buffers. The groups themselves follow one snake.
proc chain_order {flops band} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[iterm_of $inst CLK] getNet] getName] $inst
    }
    set keyed {}
    foreach {net members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [instance_centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        set row [expr {int($sum_y / $count / $band)}]
        set along [expr {$row % 2 ? -$sum_x / $count : $sum_x / $count}]
        lappend keyed [list $row $along [snake_order $members $band]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered {*}[lindex $entry 2]
    }
    return $ordered
}

# A flop whose data comes from a flop of another clock, straight or through
# a few gates (a synchronizer's reset, say), is the first stage of a
# synchronizer, on which no chain may end.
proc first_stage {inst domains} {
    set own [dict get $domains $inst]
    set nets [list [[iterm_of $inst D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} {
                    continue
                }
                set driver [$other getInst]
                set master [$driver getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    if {[dict exists $domains $driver]} {
                        set domain [dict get $domains $driver]
                    } elseif {[$driver findITerm CLK] ne "NULL"} {
                        set domain [clock_root [$driver findITerm CLK]]
                    } else {
                        continue
                    }
                    if {$domain ne "" && $domain ne $own} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

proc disconnect_drivers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
    }
}

# Stitch chains by clock domain. chains is a list of {clock_port {bits}}.
proc stitch_scan_chains {chains band buffer_cell} {
    set flops [scan_flops]
    set domains {}
    foreach inst $flops {
        dict set domains $inst [clock_root [iterm_of $inst CLK]]
    }
    set buffer_master [find_master $buffer_cell]
    set total 0
    foreach {clock bits} $chains {
        set members {}
        foreach inst $flops {
            if {[dict get $domains $inst] eq $clock} {
                lappend members $inst
            }
        }
        if {![llength $members]} {
            error "scan: no scan flop is clocked from $clock"
        }
        set ordered [chain_order $members [to_dbu $band]]
        set count [llength $bits]
        set size [expr {int(ceil(double([llength $ordered]) / $count))}]
        set index 0
        foreach bit $bits {
            set chain [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
            incr index
            if {![llength $chain]} {
                error "scan: chain $bit on $clock is empty"
            }
            # The last flop that is no first stage ends the chain.
            for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
                if {![first_stage [lindex $chain $last] $domains]} {
                    break
                }
            }
            if {$last < 0} {
                error "scan: every flop of chain $bit on $clock is the first stage of a synchronizer"
            }
            set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
            set previous [port_net [format $::flow(scan_in) $bit]]
            foreach inst $chain {
                [iterm_of $inst SI] connect $previous
                set output [iterm_of $inst QN]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create [block] "[$inst getName]_scan_qn"]
                    $output connect $previous
                }
            }
            set out_net [port_net [format $::flow(scan_out) $bit]]
            disconnect_drivers $out_net
            set buffer [odb::dbInst_create [block] $buffer_master "scan_out_buffer_$bit"]
            [iterm_of $buffer A] connect $previous
            [iterm_of $buffer Y] connect $out_net
            $buffer setLocation {*}[instance_centre [lindex $chain end]]
            $buffer setPlacementStatus PLACED
            puts "scan: chain $bit on $clock, [llength $chain] flops"
            incr total [llength $chain]
        }
    }
    puts "scan: $total of [llength $flops] scan flops stitched"
    if {$total != [llength $flops]} {
        error "scan: [expr {[llength $flops] - $total}] scan flops are in no chain"
    }
}

# Net that feeds a chain's first flop: the scan input port's net, or the net
# behind the port's buffer and the slew buffers of a long wire
proc chain_head_net {bit} {
    set net [port_net [format $::flow(scan_in) $bit]]
    for {set step 0} {$step < 16} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set next [$output getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "scan: no chain starts behind [format $::flow(scan_in) $bit]"
}

# Stitch the chains again once the tree is built. The flops of one clock
# leaf then follow each other, so a shift path seldom spans two leaves, whose
# skew it would have to make up with hold buffers. Chain ends, lengths and
# the scan-out buffers stay.
proc restitch_scan_chains {chains band} {
    set flops [scan_flops]
    set domains {}
    foreach inst $flops {
        dict set domains $inst [clock_root [iterm_of $inst CLK]]
    }
    set total 0
    set leaves 0
    foreach {clock bits} $chains {
        set members {}
        foreach inst $flops {
            if {[dict get $domains $inst] eq $clock} {
                lappend members $inst
            }
        }
        set ordered [chain_order $members [to_dbu $band]]
        set count [llength $bits]
        set size [expr {int(ceil(double([llength $ordered]) / $count))}]
        set heads {}
        foreach bit $bits {
            dict set heads $bit [chain_head_net $bit]
        }
        set index 0
        foreach bit $bits {
            set chain [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
            incr index
            # The last flop that is no first stage ends the chain.
            for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
                if {![first_stage [lindex $chain $last] $domains]} {
                    break
                }
            }
            if {$last < 0} {
                error "scan: every flop of chain $bit on $clock is the first stage of a synchronizer"
            }
            set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
            set previous [dict get $heads $bit]
            set previous_leaf ""
            foreach inst $chain {
                [iterm_of $inst SI] connect $previous
                set leaf [[iterm_of $inst CLK] getNet]
                if {$leaf ne $previous_leaf} {
                    incr leaves
                    set previous_leaf $leaf
                }
                set output [iterm_of $inst QN]
                set previous [$output getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create [block] "[$inst getName]_scan_qn"]
                    $output connect $previous
                }
            }
            set buffer [[block] findInst "scan_out_buffer_$bit"]
            if {$buffer eq "NULL"} {
                error "scan: chain $bit has no scan-out buffer"
            }
            [iterm_of $buffer A] connect $previous
            $buffer setLocation {*}[instance_centre [lindex $chain end]]
            incr total [llength $chain]
        }
    }
    puts "scan: $total of [llength $flops] scan flops stitched again, in $leaves runs of one clock leaf"
    if {$total != [llength $flops]} {
        error "scan: [expr {[llength $flops] - $total}] scan flops are in no chain"
    }
}
