# Next-state cones of the registers that a metal-only patch names, from the
# routed base layout

source [file join [file dirname [info script]] .. flow common procs.tcl]
source [file join [file dirname [info script]] metal_procs.tcl]
source [file join [file dirname [info script]] metal_settings.tcl]

read_db $::env(BASE_ODB)

# patch
set rebuilt {}
set clones {}
set barred {}
set plan [open $::env(METAL_PATCH)]
while {[gets $plan line] >= 0} {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        rebuild { lappend rebuilt [lindex $words 1] }
        clone { lappend clones [lindex $words 1] }
        bar { lappend barred [lindex $words 1] }
        move - dead - split { }
        default { error "metal: patch line not understood: $line" }
    }
}
close $plan

set registers [register_table]
set out [open $::env(CONES) w]
foreach kind $barred {
    puts $out "bar\t$kind"
}

# One target a rebuilt register, and one a clone, which gets its own copy.
set targets {}
foreach name $rebuilt {
    lappend targets [list rebuild $name]
}
foreach name $clones {
    lappend targets [list clone $name]
}

foreach target $targets {
    lassign $target kind name
    set register [find_register $registers $name]
    set master [[$register getMaster] getName]
    if {![string match SDFH* $master]} {
        error "metal: $name is a $master, not a scan flop"
    }
    # Spare flops sit on leaves of the free clock, so a register behind a
    # clock gate could not be cloned onto one, and its cone would see the
    # gate's enable only through equivalence.
    if {![on_free_clock [pin_of $register CLK] $::flow(clock_port)]} {
        error "metal: $name is clocked behind a clock gate"
    }
    set data [[pin_of $register D] getNet]
    lassign [instance_centre $register] x y
    puts $out [join [list target $kind $name [plain_name [$register getName]] [to_microns $x] [to_microns $y] \
        [plain_name [$data getName]]] \t]

    set cells [fan_in_cone [pin_of $register D] $::metal(shared_fanout)]
    if {[llength $cells] > $::metal(max_cone_cells)} {
        error "metal: the cone of $name has [llength $cells] cells"
    }
    set inside {}
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set inside [[$iterm getNet] getName] 1
            }
        }
    }
    foreach cell $cells {
        puts $out [join [list cell $name [plain_name [$cell getName]] [[$cell getMaster] getName]] \t]
        foreach iterm [$cell getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
                continue
            }
            set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
            puts $out [join [list pin $name [plain_name [$cell getName]] [[$iterm getMTerm] getName] $direction \
                [plain_name [[$iterm getNet] getName]]] \t]
        }
    }

    # cone inputs
    set leaves {}
    foreach cell [concat $cells] {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $inside [$net getName]]} {
                continue
            }
            dict set leaves [$net getName] $net
        }
    }
    if {![llength $cells]} {
        dict set leaves [$data getName] $data
    }
    dict for {key net} $leaves {
        set driver [driver_of $net]
        set source port
        if {$driver ne ""} {
            set value [tie_value [[$driver getInst] getMaster]]
            set source [expr {$value eq "" ? "register" : "const$value"}]
        }
        puts $out [join [list leaf $name [plain_name [$net getName]] $source] \t]
    }
    puts "metal: $kind $name, [llength $cells] cells, [dict size $leaves] inputs"
}
close $out
puts "metal: [llength $targets] cones written"
