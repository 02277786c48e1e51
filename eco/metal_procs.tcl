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

proc port_buffer {inst} {
    set input [$inst findITerm A]
    return [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $input ne "NULL"
                  && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]}]
}

# The combinational cone behind a pin, back to registers, blocks, ports, tie
# cells and port buffers. Nets with more loads than the limit are shared
# distribution, such as reset trees and their scan bypass, and stay inputs
# of the cone. Returns the cells, each once, nearest the pin first.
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
        if {$net ne $root && ([llength [$net getBTerms]] || [llength [$net getITerms]] > $fanout_limit + 1)} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [tie_value $master] ne "" || [port_buffer $inst]} {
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
