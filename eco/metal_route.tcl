# Scratch route of the nets that a metal-only ECO changed
#
# The patched DEF is read into a session of its own. Every net that the
# patch left alone becomes special, with its wires and vias as special
# shapes, so that the router treats them as fixed and can neither move nor
# rip them up. Only the changed nets are routed, on the layers that the
# patch stage chose, and their wiring is then spliced back into the patched
# DEF.

source [file join [file dirname [info script]] .. flow common procs.tcl]

# The database written by the flow crashes this conversion, so the session
# starts from the DEF.
read_lef $::kit(tech_lef)
foreach lef [concat $::kit(cell_lefs) $::flow(macro_lefs)] {
    read_lef $lef
}
read_def $::env(PATCHED_DEF)

set changed {}
set list [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $list]] \n] {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $list

# held nets
set shape [odb::dbShape]
set held 0
set held_shapes 0
foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    # Nets without wires are held too, since the global router would
    # otherwise take up pins that it cannot reach below the top layer.
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal: $held nets held as special wiring, $held_shapes shapes"

set routed 0
foreach name [dict keys $changed] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        error "metal: changed net $name still has wires in the patched DEF"
    }
    incr routed
}
puts "metal: $routed changed nets to route"

# route
set chosen [file join $::build route_layers.txt]
if {![file readable $chosen]} {
    error "metal: the patch stage wrote no route layers ($chosen)"
}
set handle [open $chosen]
set layers [string trim [read $handle]]
close $handle
if {![regexp {^M\d-M\d$} $layers]} {
    error "metal: route layers not understood: $layers"
}
puts "metal: routing $routed changed nets on $layers"
lassign [split $layers -] bottom top
set_routing_layers -signal $layers
global_route -congestion_report_file [file join $::reports metal_congestion.rpt]
detailed_route -output_drc [file join $::reports metal_route_drc.rpt] \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set violations [detailed_route_num_drvs]
puts "metal: $violations violations after the route"

set open 0
foreach name [dict keys $changed] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [llength [concat [$net getITerms] [$net getBTerms]]] > 1 && [$net getWire] eq "NULL"} {
        puts "metal: $name has no wire"
        incr open
    }
}
write_def $::env(ROUTED_DEF)
if {$violations || $open} {
    error "metal: the scratch route left $violations violations and $open unrouted nets"
}
