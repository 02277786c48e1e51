# Clock census of one level's layout: SRAM clocks against the registers', gate enables and gating by unit
#
#   LEVEL=ce_antenna BUILD_DIR=build/ce_antenna CORNER=SS ACTIVITY_FROM=build/signoff/ce_antenna OUT=out.txt \
#     $(PNR) scripts/clock_census.tcl   (PNR as tools/tools.mk sets it)
#
# Activity comes from the sign-off run's workload: its activity folder holds
# each pin's toggle rate and the share of the time it is high.

source [file join [file dirname [info script]] .. flow common procs.tcl]

proc give_up {text} {
    puts "FAIL clock census: $text"
    exit 1
}

set corner [env_or CORNER SS]
set lower [string tolower $corner]
set stage [env_or STAGE final]
set out_file [env_or OUT [file join $::build clock_census_$lower.txt]]
set activity_from [env_or ACTIVITY_FROM ""]

# one corner in a session of its own, functional mode
if {[catch {
    read_db [file join $::build $stage.odb]
    read_libraries $corner
    read_sdc -mode func [file join $::flow_root constraints $::level.func.sdc]
    define_scene $lower -mode func -liberty [corner_libraries $corner]
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    set_wire_values
    set spef [file join $::build [expr {$stage eq "final" ? "$::flow(top).spef" : "$stage.spef"}]]
    if {![file readable $spef]} {
        error "no extracted wires at $spef"
    }
    read_spef $spef
} message]} {
    give_up $message
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc pin_of {inst pin} {
    return [get_pins "[plain [$inst getName]]/$pin"]
}

proc figure {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        give_up "no $property at [get_full_name $pin]: '$value'"
    }
    return $value
}

proc is_gate {master} {
    return [string match ICG* [$master getName]]
}

proc is_flop {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && ![is_gate $master]}]
}

proc clock_term {inst} {
    foreach name {CLK clk CK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# The gate above a clock pin, through buffers and inverters, or "" for the
# free clock
proc gate_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_gate [$driver getMaster]]} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The unit of a name is its first part, and a bank is a register vector or
# one entry of a register array.
proc unit_of {name} {
    set parts [split $name .]
    return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
}

proc bank_of {name} {
    regsub {\$_.*$} $name {} name
    regsub {\[\d+\]$} $name {} name
    return $name
}

# registers at this corner
set registers {}
set gates {}
set srams {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master]} {
        lappend registers $inst
    } elseif {[is_gate $master]} {
        lappend gates $inst
    } elseif {[$master getName] eq $::flow(sram_master)} {
        lappend srams $inst
    }
}
if {![llength $registers]} {
    give_up "no registers in [file join $::build $stage.odb]"
}
# arrivals by clock, the port clock's mean being the one that SRAMs are
# compared against
foreach inst $registers {
    set pin [pin_of $inst [[[clock_term $inst] getMTerm] getName]]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_full_name $clock }]]
    if {[llength $clocks] != 1} {
        give_up "[get_full_name $pin] is reached by clocks '$clocks', not one"
    }
    set arrival [expr {([figure $pin arrival_max_rise] + [figure $pin arrival_min_rise]) / 2}]
    lappend arrivals([lindex $clocks 0]) $arrival
}
if {![info exists arrivals($::flow(clock_port))]} {
    give_up "no register is clocked by $::flow(clock_port)"
}

set lines {}
lappend lines "Clock census of $::level at $stage, $corner, functional mode, written by scripts/clock_census.tcl"
lappend lines ""
foreach clock [lsort [array names arrivals]] {
    set values $arrivals($clock)
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$clock eq $::flow(clock_port)} {
        set mean $average
    }
    lappend lines [format "registers on %s: %d, clock arrival %.1f ps mean, %.1f to %.1f ps" $clock [llength $values] \
                       $average [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# SRAM clocks
if {[llength $srams]} {
    lappend lines ""
    lappend lines [format "%-28s %-26s %9s %9s %8s %11s %11s %11s" sram "clock driver" arrival "vs mean" slew \
                       "enable" "ce_in setup" "input hold"]
    foreach inst [lsort -command compare_names $srams] {
        set clock [pin_of $inst $::flow(sram_clock_pin)]
        set arrival [expr {([figure $clock arrival_max_rise] + [figure $clock arrival_min_rise]) / 2}]
        set slew [figure $clock slew_max_rise]
        set driver ""
        foreach other [[[$inst findITerm $::flow(sram_clock_pin)] getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        set enable "-"
        set driver_name "(none)"
        if {$driver ne ""} {
            set driver_name [[$driver getMaster] getName]
            regsub {_ASAP7_75t_(R|L|SL)$} $driver_name {} driver_name
            if {[is_gate [$driver getMaster]]} {
                set enable [format %.1f [figure [pin_of $driver ENA] slack_max]]
            }
        }
        set hold 1e9
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne $::flow(sram_clock_pin)} {
                set hold [expr {min($hold, [figure [pin_of $inst [[$iterm getMTerm] getName]] slack_min])}]
            }
        }
        lappend lines [format "%-28s %-26s %9.1f %9.1f %8.1f %11s %11.1f %11.1f" \
                           [string map {u_est_store. {} .u_mem {}} [plain [$inst getName]]] $driver_name \
                           $arrival [expr {$arrival - $mean}] $slew $enable [figure [pin_of $inst ce_in] slack_max] $hold]
    }
    lappend lines "enable: setup slack at the SRAM clock gate's ENA, against the gate's own clock pin (ps)"
}

# gating by unit and bank, from the workload
namespace eval ::so {}
if {$activity_from ne ""} {
    set file [file join $activity_from activity activity.tcl]
    if {![file readable $file]} {
        give_up "no workload activity at $file"
    }
    set handle [open $file]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key rate duty]} {
            set ::so::activity([string map {\\ {}} $key]) [list $rate $duty]
        } elseif {$number == 1 || ![string match "set *" $line]} {
            continue
        } else {
            give_up "$file line $number is not read: $line"
        }
    }
    close $handle
    if {![array exists ::so::activity]} {
        give_up "$file holds no activity"
    }
    # each instance's internal power on the workload, in mW
    set table [file join $activity_from power instances.tsv]
    if {![file readable $table]} {
        give_up "no power table at $table"
    }
    set handle [open $table]
    gets $handle header
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        give_up "$table starts with an unknown header: $header"
    }
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            give_up "$table has a line that is not read: $line"
        }
        set internal([lindex $fields 0]) [expr {1e3 * [lindex $fields 2]}]
    }
    close $handle
    proc internal_of {inst} {
        set name [plain [$inst getName]]
        if {![info exists ::internal($name)]} {
            give_up "no power figure of $name"
        }
        return $::internal($name)
    }

    set port_clock [lindex [array names ::so::activity $::flow(clock_port)] 0]
    if {$port_clock eq ""} {
        give_up "$file has no activity of the clock port $::flow(clock_port)"
    }
    set cycle_rate [expr {[lindex $::so::activity($port_clock) 0] / 2.0}]
    if {$cycle_rate <= 0} {
        give_up "the clock port does not toggle in $file"
    }
    proc activity {inst pin} {
        set key "[plain [$inst getName]].$pin"
        if {![info exists ::so::activity($key)]} {
            give_up "no workload activity of $key"
        }
        return $::so::activity($key)
    }

    # SRAM accesses and clocked cycles
    if {[llength $srams]} {
        lappend lines ""
        lappend lines "SRAM accesses on the workload, as shares of its cycles"
        lappend lines [format "%-28s %9s %9s %9s %13s" sram "ce_in" "we_in" "reads" "clocked"]
        foreach inst [lsort -command compare_names $srams] {
            set access [lindex [activity $inst ce_in] 1]
            set write [lindex [activity $inst we_in] 1]
            set clocked [expr {[lindex [activity $inst $::flow(sram_clock_pin)] 0] / 2.0 / $cycle_rate}]
            lappend lines [format "%-28s %8.2f%% %8.2f%% %8.2f%% %12.2f%%" \
                               [string map {u_est_store. {} .u_mem {}} [plain [$inst getName]]] \
                               [expr {100 * $access}] [expr {100 * $write}] [expr {100 * ($access - $write)}] [expr {100 * $clocked}]]
        }
        lappend lines "clocked: rising edges at the SRAM's clock pin over the workload's cycles"
    }

    # registers behind each gate and on the free clock
    foreach inst $registers {
        set name [plain [$inst getName]]
        set gate [gate_above [clock_term $inst]]
        set unit [unit_of $name]
        set power [internal_of $inst]
        if {$gate eq ""} {
            dict incr free_units $unit
            set bank [bank_of $name]
            dict lappend banks $bank $inst
            set free_power($unit) [expr {[info exists free_power($unit)] ? $free_power($unit) + $power : $power}]
        } else {
            dict incr gated_units $unit
            dict incr gate_loads [$gate getName]
            set gated_power($unit) [expr {[info exists gated_power($unit)] ? $gated_power($unit) + $power : $power}]
        }
        set units($unit) 1
    }
    lappend lines ""
    lappend lines "Registers by unit, with their internal power on the workload (mW), most of it at the clock pins"
    lappend lines [format "%-16s %8s %8s %8s %10s %10s" unit gated free "free %" "gated mW" "free mW"]
    set all_gated 0
    set all_free 0
    set all_gated_power 0.0
    set all_free_power 0.0
    foreach unit [lsort [array names units]] {
        set gated [expr {[info exists gated_units] && [dict exists $gated_units $unit] ? [dict get $gated_units $unit] : 0}]
        set free [expr {[info exists free_units] && [dict exists $free_units $unit] ? [dict get $free_units $unit] : 0}]
        set gp [expr {[info exists gated_power($unit)] ? $gated_power($unit) : 0.0}]
        set fp [expr {[info exists free_power($unit)] ? $free_power($unit) : 0.0}]
        incr all_gated $gated
        incr all_free $free
        set all_gated_power [expr {$all_gated_power + $gp}]
        set all_free_power [expr {$all_free_power + $fp}]
        lappend lines [format "%-16s %8d %8d %7.1f%% %10.3f %10.3f" $unit $gated $free \
                           [expr {100.0 * $free / max(1, $gated + $free)}] $gp $fp]
    }
    lappend lines [format "%-16s %8d %8d %7.1f%% %10.3f %10.3f" all $all_gated $all_free \
                       [expr {100.0 * $all_free / max(1, $all_gated + $all_free)}] $all_gated_power $all_free_power]

    lappend lines ""
    lappend lines "Clock gates: registers behind each and the share of cycles with its enable high"
    lappend lines [format "%-52s %9s %9s" gate registers enable]
    set rows {}
    foreach gate $gates {
        set loads [expr {[info exists gate_loads] && [dict exists $gate_loads [$gate getName]] ? [dict get $gate_loads [$gate getName]] : 0}]
        lappend rows [list [plain [$gate getName]] $loads [lindex [activity $gate ENA] 1]]
    }
    foreach row [lsort -real -decreasing -index 2 $rows] {
        lassign $row name loads share
        lappend lines [format "%-52s %9d %8.1f%%" [string map {.u_icg {}} $name] $loads [expr {100 * $share}]]
    }

    # A bank on the free clock loads at least in the cycles where one of its
    # bits changes, so the busiest bit gives a lower bound of its load share.
    lappend lines ""
    lappend lines "Banks of 8 registers or more on the free clock, busiest bit's change share (a lower bound of the load share)"
    lappend lines [format "%-52s %9s %9s %9s" bank registers changes mW]
    set rows {}
    if {[info exists banks]} {
        dict for {bank members} $banks {
            if {[llength $members] < 8} continue
            set busiest 0.0
            set power 0.0
            foreach inst $members {
                set power [expr {$power + [internal_of $inst]}]
                foreach pin {QN Q} {
                    if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
                        set busiest [expr {max($busiest, [lindex [activity $inst $pin] 0] / $cycle_rate)}]
                    }
                }
            }
            lappend rows [list $bank [llength $members] $busiest $power]
        }
    }
    foreach row [lsort -real -decreasing -index 3 $rows] {
        lassign $row bank count share power
        lappend lines [format "%-52s %9d %8.1f%% %9.3f" $bank $count [expr {100 * $share}] $power]
    }
}

set handle [open $out_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "clock census written to $out_file"
