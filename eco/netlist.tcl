# Connectivity of a netlist of the top, for the functional ECO's compare
#
# Every instance, with its master, its kind and each pin's direction and net,
# and every port. The compare reads two of these, of the frozen and of the
# patched synthesis, and the ECO stage reads the patched one's cells.

source [file join [file dirname [info script]] .. flow common procs.tcl]

read_lef $::kit(tech_lef)
foreach lef [concat $::kit(cell_lefs) $::flow(macro_lefs)] {
    read_lef $lef
}
read_libraries SS
set netlist $::env(NETLIST)
read_verilog $netlist
link_design $::flow(top)

proc net_name {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return -
    }
    return [$net getName]
}

set out [open $::env(DUMP) w]
puts $out "netlist\t[file tail $netlist]"
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq {NULL} ? {-} : [$net getName]}]"
}
set count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind block
    } elseif {[string match ICG* [$master getName]]} {
        set kind gate
    } elseif {[$master isSequential]} {
        set kind register
    } else {
        set kind logic
    }
    puts $out "inst\t[$inst getName]\t[$master getName]\t$kind"
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out "pin\t[$inst getName]\t[$mterm getName]\t[$mterm getIoType]\t[net_name $iterm]"
    }
    incr count
}
close $out
puts "eco_netlist: $count instances of $netlist in $::env(DUMP)"
