# Queries shared by the steps of the metal-only ECO

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Registers by their RTL name, without the synthesis suffix
proc register_key {name} {
    regsub {\$_[A-Z0-9]+_[A-Z0-9]*_?$} [plain_name $name] {} key
    return $key
}

proc register_table {} {
    set table {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            dict set table [register_key [$inst getName]] $inst
        }
    }
    return $table
}

proc find_register {table name} {
    if {![dict exists $table $name]} {
        error "metal: no register $name in the layout"
    }
    return [dict get $table $name]
}

proc pin_of {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "metal: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A leaf of the free clock has only buffers and inverters between it and
# the clock port, and no clock gate.
proc on_free_clock {iterm port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getIoType] eq "INPUT" && [$bterm getName] eq $port}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc tie_value {master} {
    switch -glob [$master getName] {
        TIEHI* { return 1 }
        TIELO* { return 0 }
    }
    return ""
}

# Logic fed from ports or blocks alone, such as the reset's scan bypass and
# its tree, is shared distribution: a fix reuses it, and its nets reach pins
# above the layers that the change is routed on. A cell that reads a port or
# a block's pin directly counts as such too, so that no such net gains a load.
proc port_fed {inst} {
    set name [$inst getName]
    if {[info exists ::port_fed($name)]} {
        return $::port_fed($name)
    }
    set ::port_fed($name) 0
    set inputs 0
    set fed 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        incr inputs
        if {[reaches_pin $net]} {
            set ::port_fed($name) 1
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {![$master isSequential] && [tie_value $master] eq "" && [port_fed $source]} {
            incr fed
        }
    }
    set ::port_fed($name) [expr {$inputs > 0 && $fed == $inputs}]
    return $::port_fed($name)
}

# nets that the change cannot route on the lowest layers
proc reaches_pin {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# The combinational cone behind a pin, back to registers, tie cells, logic
# fed from ports or blocks, and buffers. A buffer drives a long or wide net
# that a weak spare could not, so the cone starts at its output. Nets with
# more loads than the limit are shared too, such as wide enables and
# selects, and stay inputs of the cone.
# Returns the cells, each once, nearest the pin first.
proc fan_in_cone {iterm {fanout_limit 1000000}} {
    set cells {}
    set seen {}
    set root [$iterm getNet]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {$net ne $root && [llength [$net getITerms]] > $fanout_limit + 1} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [tie_value $master] ne "" || [port_fed $inst]
                || ([regexp {^(BUF|HB)} [$master getName]] && $net ne $root)} {
            continue
        }
        lappend cells $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend queue [$input getNet]
            }
        }
    }
    return $cells
}

proc spare_kind {name} {
    if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [plain_name $name] -> group kind index]} {
        return $kind
    }
    return ""
}

proc spare_group {name} {
    regexp {^spare_(\d+)_} [plain_name $name] -> group
    return $group
}

# A spare is free while each input sits on a tie net of the spares and its
# output drives nothing.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[spare_kind [$inst getName]] in {tiehi tielo}} {
                continue
            }
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        } elseif {$net eq "NULL" || ![regexp {^spare_\d+_(lo|hi)$} [plain_name [$net getName]]]} {
            return 0
        }
    }
    return 1
}
