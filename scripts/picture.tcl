# Layout picture of one level from its DEF, in OpenROAD
#
#   LEVEL=ce_antenna PICTURE_DEF=build/ce_antenna/place.def PICTURE=out.png openroad -exit scripts/picture.tcl
#
# PICTURE_VIEW=units colours the units and the clock tree, PICTURE_VIEW=hold
# only the hold buffers, PICTURE_VIEW=gates the clock gates and the tree,
# PICTURE_VIEW=eco the functional ECO's cells beside the readout,
# PICTURE_VIEW=spares the spare cells by kind, PICTURE_VIEW=spare_use the
# spares that an ECO has used and their nets; each wants PICTURE_WIDTH=2000
# or so. PICTURE_AREA="x0 y0 x1 y1" (um) draws a window.

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow common kit.tcl]

set level $::env(LEVEL)
set def $::env(PICTURE_DEF)
set picture $::env(PICTURE)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "plain"}]
if {$view ni {plain units hold gates eco spares spare_use}} {
    puts "PICTURE_VIEW must be plain, units, hold, gates, eco, spares or spare_use, not $view"
    exit 1
}

read_lef $::kit(tech_lef)
foreach lef [concat $::kit(cell_lefs) $::kit(macro_lefs)] {
    read_lef $lef
}
# The top reads its partition as an abstract. The partition is the level
# whose build folder PARTITION_DIR names, ce_antenna unless it names another.
set partition_dir [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : [file join $root build ce_antenna]}]
set partition [file tail [file normalize $partition_dir]]
if {$level ne $partition} {
    read_lef [file join $partition_dir $partition.lef]
}
read_def $def

if {$view eq "plain"} {
    save_image -width $width $picture
    exit
}

# Units are the name prefixes before the first dot, and select takes
# names as glob patterns. The largest take the
# first highlight groups, and the last group is kept for the clock tree.
set block [ord::get_db_block]
set sizes [dict create]
set hold_masters {}
set gate_masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set dot [string first . $name]
    if {$dot > 0} {
        dict incr sizes [string range $name 0 [expr {$dot - 1}]]
    }
    set master [[$inst getMaster] getName]
    if {[string match HB* $master] && $master ni $hold_masters} {
        lappend hold_masters $master
    }
    if {[string match ICG* $master]} {
        dict incr gate_masters $master
    }
}
set units [lrange [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0 13]

# highlight groups 0 to 7 as the viewer draws them
set colours {green yellow cyan magenta red {dark green} purple blue}

set legend {}
set draw {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Regions" visible true
    # The rows control is named by site once a design is loaded.
    set ::rows_shown [expr {![catch {gui::set_display_controls "Rows/*" visible true}]
                            || ![catch {gui::set_display_controls "Rows" visible true}]}]
}
if {$view eq "units"} {
    set group 0
    foreach {unit count} $units {
        if {$group > 6} break
        # A generate block's name holds escaped brackets, and the viewer's
        # glob only matches them with the backslash as any character.
        set pattern [string map [list "\\\[" "?\\\[" "\\\]" "?\\\]"] $unit]
        append draw \n[list select -type Inst -name $pattern.* -highlight $group]
        lappend legend "[lindex $colours $group] $unit ($count cells)"
        incr group
    }
    append draw \n[list select -type Inst -name clkbuf_* -highlight 7]
    lappend legend "[lindex $colours 7] clock tree buffers"
} elseif {$view eq "gates"} {
    # The SRAMs' strong gates in red, the register gates in green
    foreach {master count} $gate_masters {
        set group [expr {[string match ICGx5p33DC* $master] ? 4 : 0}]
        append draw \n[list select -type Inst -filter Master=$master -highlight $group]
        lappend legend "[lindex $colours $group] $master clock gates ($count)"
    }
    append draw \n[list select -type Inst -name clkbuf_* -highlight 7]
    lappend legend "[lindex $colours 7] clock tree buffers"
} elseif {$view eq "eco"} {
    # The ECO names its logic cells eco_cell_*, and its new registers keep
    # their RTL names.
    set added 0
    set registers 0
    set readout 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match eco_cell_* $name]} {
            incr added
        } elseif {[string match u_readout.close_* $name]} {
            incr registers
        } elseif {[string match u_readout.* $name]} {
            incr readout
        }
    }
    append draw \n[list select -type Inst -name u_readout.* -highlight 1]
    append draw \n[list select -type Inst -name eco_cell_* -highlight 0]
    append draw \n[list select -type Inst -name u_readout.close_* -highlight 4]
    lappend legend "[lindex $colours 1] readout cells of the frozen layout ($readout)"
    lappend legend "[lindex $colours 0] cells added by the ECO ($added)"
    lappend legend "[lindex $colours 4] registers added by the ECO ($registers)"
} elseif {$view eq "spares"} {
    # colour and kinds
    set classes {
        0 {inv buf} "inverters and buffers"
        1 {nand2 nor2 and3 or3} "simple gates"
        2 {aoi21 oai21 xor2} "complex gates"
        4 {sdfh} "scan flops"
        3 {tiehi tielo} "tie cells"
    }
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d{3}_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
            dict incr counts $kind
        }
    }
    if {![dict size $counts]} {
        puts "no spare cells in $def"
        exit 1
    }
    foreach {group kinds text} $classes {
        set count 0
        foreach kind $kinds {
            if {[dict exists $counts $kind]} {
                incr count [dict get $counts $kind]
                append draw \n[list select -type Inst -name spare_*_${kind}_* -highlight $group]
            }
        }
        lappend legend "[lindex $colours $group] spare $text ([join $kinds {, }]): $count"
    }
} elseif {$view eq "spare_use"} {
    # A spare is used once an input leaves its group's tie nets or its output
    # drives a load, as the spare check judges it. Its other nets are the
    # ECO's.
    set used {}
    set nets [dict create]
    set unused {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        set rewired {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $pin eq "CLK"} {
                continue
            }
            set tie [regexp {^spare_\d{3}_(lo|hi)$} [$net getName]]
            if {([$iterm isInputSignal] && !$tie)
                    || ([$iterm isOutputSignal] && !$tie && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
                lappend rewired [$net getName]
            }
        }
        if {[llength $rewired]} {
            lappend used $name
            foreach net $rewired {
                dict set nets $net 1
            }
        } else {
            lappend unused $name
        }
    }
    if {![llength $used] && ![llength $unused]} {
        puts "no spare cells in $def"
        exit 1
    }
    # Spares are selected one by one, since a used one must not also fall
    # into the group of the available ones.
    foreach name $unused {
        append draw \n[list select -type Inst -name $name -highlight 1]
    }
    foreach net [dict keys $nets] {
        append draw \n[list select -type Net -name $net -highlight 0]
    }
    foreach name $used {
        append draw \n[list select -type Inst -name $name -highlight 4]
    }
    lappend legend "[lindex $colours 1] spares still available ([llength $unused])"
    lappend legend "[lindex $colours 4] spares used by the ECO ([llength $used]): [join [lrange $used 0 9] {, }]"
    lappend legend "[lindex $colours 0] their nets off the tie nets ([dict size $nets])"
} else {
    # Hold repair names its buffers hold*, and also pads with plain buffers.
    foreach master $hold_masters {
        append draw \n[list select -type Inst -filter Master=$master -highlight 0]
    }
    append draw \n[list select -type Inst -name hold* -highlight 0]
    lappend legend "[lindex $colours 0] hold buffers ([join $hold_masters {, }] and buffers named hold*)"
}
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area [list -area $::env(PICTURE_AREA)]
}
append draw "
    gui::clear_selections
    save_image -width $width $area [list $picture]
    gui::hide
"
gui::show $draw false

if {!$::rows_shown} {
    lappend legend "rows not drawn: the viewer has no rows control"
}
set handle [open [file rootname $picture].txt w]
puts $handle "[file tail $def], $view"
puts $handle [join $legend \n]
close $handle
puts [join $legend \n]
