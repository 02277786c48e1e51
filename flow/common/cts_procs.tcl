# Clock tree procedures: SRAM clock gates off the tree and back on its leaves

# Every SRAM clock pin is driven by a clock gate of its own. The gate's clock
# input comes off the tree's net before the tree is built, so the tree
# builder does not give the SRAMs a macro tree of their own, which ran far
# ahead of the registers.
proc sram_clock_gate {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                return $driver
            }
        }
    }
    return ""
}

proc detach_sram_clocks {master pin} {
    set detached {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set gate [sram_clock_gate $inst $pin]
        if {$gate eq ""} {
            error "clock: the clock pin of [$inst getName] is not driven by a clock gate"
        }
        set input [$gate findITerm CLK]
        if {[$input getNet] eq "NULL"} {
            error "clock: the clock gate [$gate getName] has no clock"
        }
        lappend detached [list $inst $gate]
        $input disconnect
    }
    puts "clock: [llength $detached] SRAM clock gates taken off the tree"
    return $detached
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A leaf is gated when a clock gate lies between it and the clock port.
proc gated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[[$driver getMaster] isSequential]} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Ungated nets of the tree that clock registers directly, with the place of
# their driver
proc leaf_nets {} {
    set leaves {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$master isSequential] && ![$master isBlock]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers && ![[$driver getMaster] isSequential] && ![gated $net]} {
            lappend leaves [list $net [instance_centre $driver]]
        }
    }
    return $leaves
}

# Put each SRAM's clock gate beside its clock pin, with its clock input on
# the net that feeds the nearest ungated leaf buffer, where 1.1 had a copy of
# that buffer. The SRAM then sees the registers' latency without a long
# leaf wire, and the gate still drives the pin alone.
proc attach_sram_clocks {detached pin} {
    set leaves [leaf_nets]
    foreach entry $detached {
        lassign $entry inst gate
        set iterm [$inst findITerm $pin]
        set box [$iterm getBBox]
        set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf net centre
            set gap [distance $at $centre]
            if {$best eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        if {$best eq ""} {
            error "clock: no leaf of the tree for [$inst getName]"
        }
        set leaf_driver ""
        foreach other [$best getITerms] {
            if {[$other isOutputSignal]} {
                set leaf_driver [$other getInst]
            }
        }
        set feed [[$leaf_driver findITerm A] getNet]
        [$gate findITerm CLK] connect $feed
        lassign $at x y
        set width [[$gate getMaster] getWidth]
        set x [expr {$x - [to_dbu [expr {$::flow(sram_halo) + 0.5}]] - $width}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts [format "clock: %s gated by %s from %s, %.1f um from the nearest leaf buffer" \
            [$inst getName] [$gate getName] [$feed getName] [to_microns $best_distance]]
    }
}

# A fixed trunk of buffers from a clock port to the middle of the die, whose
# last net takes every load of the port. The tree is then built below it.
proc build_clock_trunk {port master_name step} {
    set master [find_master $master_name]
    set bterm [[block] findBTerm $port]
    set port_net [$bterm getNet]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set die [[block] getDieArea]
    set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set count [expr {max(1, int(ceil(abs($centre_y - $y) / double([to_dbu $step]))))}]

    # the port's loads move to the trunk's last net
    set loads [$port_net getITerms]
    set net $port_net
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [odb::dbInst_create [block] $master "${port}_trunk_buffer_$index"]
        set next [odb::dbNet_create [block] "${port}_trunk_$index"]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        set at [expr {$y + ($centre_y - $y) * $index / $count}]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$at - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        set net $next
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "clock: trunk of %d buffers from %s to y %.1f um" $count $port [to_microns $centre_y]]
    return $net
}

# Arrival in ps at a clock pin at one scene, midway between early and late
proc pin_arrival {pin clock scene} {
    with_output_to_variable text {
        report_arrival -scene $scene [get_pins $pin]
    }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "clock: no arrival of $clock at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# How much later than the top's own registers the partitions' registers are
# clocked at one scene, in ps. A partition's registers come the latency
# inside it after its clock pin, as the abstract stage measured it.
proc partition_lag {clock scene} {
    set file [format $::flow(partition_latency) $scene]
    set inside [string trim [read [set in [open $file]]]]
    close $in
    set partitions [partition_instances $::flow(partition_master)]
    set total 0.0
    foreach inst $partitions {
        set pin "[$inst getName]/$::flow(clock_port)"
        set total [expr {$total + [pin_arrival $pin $clock $scene] + $inside}]
    }
    return [expr {$total / [llength $partitions] - [mean_clock_arrival $clock $scene]}]
}

# Delay every partition's clock pin by one more buffer of the given cell
# while that brings the partitions' lag behind the top's own registers (ps)
# nearer the aim, at most a given number of times.
proc balance_partitions {clock scene cell aim limit} {
    set lag [partition_lag $clock $scene]
    set step 0.0
    set steps 0
    while {$steps < $limit} {
        if {$steps == 0 && $lag >= $aim} {
            break
        }
        if {$steps > 0 && abs($lag + $step - $aim) >= abs($lag - $aim)} {
            break
        }
        incr steps
        foreach inst [partition_instances $::flow(partition_master)] {
            set name "[$inst getName]_clock_delay_$steps"
            insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/$::flow(clock_port)"] \
                -buffer_name $name -net_name $name
            [[$inst findITerm $::flow(clock_port)] getNet] setSigType CLOCK
        }
        estimate_parasitics -placement
        set next [partition_lag $clock $scene]
        set step [expr {$next - $lag}]
        set lag $next
        puts [format "clock: partitions delayed by %d %s, their registers now %.1f ps after the top's" $steps $cell $lag]
    }
    return $lag
}
