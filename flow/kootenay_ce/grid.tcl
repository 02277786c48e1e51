# Top power grid: rails on M1 and M2, straps on M5, M8 and M9, pins on M9
#
# The narrow M8 straps repeat at the partitions' M6 supply pitch and lie
# exactly over their M6 pins. Narrow M7 straps over each partition join the
# two where they cross. A via array along the whole overlap would lay an M7
# bar over every pin and close M7, the only layer that crosses a partition.
# Outside the partitions M6 and M7 carry no straps, so they stay free for
# the spine's signals, whose cells reach M8 through stacks from M5.
#
# The supply comes from bumps above M9, and the M9 straps are laid out from
# the bump grid. The points where each pad feeds its straps are written to
# reports/bumps.toml, for the drop check's sources.

source [file join [file dirname [info script]] .. common procs.tcl]
source [file join [file dirname [info script]] .. common floorplan_procs.tcl]

open_stage scan
run_hook grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 pattern from the partitions' M6 pins, by centre line as pdngen offsets go
set master [[ord::get_db] findMaster $::flow(partition_master)]
set pitch [supply_pin_pitch $master VDD]
lassign [lowest_supply_pins $master] ground_y power_y
set partition [lindex [partition_instances $::flow(partition_master)] 0]
set inst_y [to_microns [lindex [$partition getLocation] 1]]
set core_y [to_microns [[[block] getCoreArea] yMin]]
set first [expr {$inst_y + min($ground_y, $power_y) - $core_y}]
set offset [expr {$first - floor($first / $pitch) * $pitch}]
set starts [expr {$ground_y < $power_y ? "GROUND" : "POWER"}]
set spacing [expr {abs($power_y - $ground_y) - [dict get $::flow(m8_strap) width]}]
puts [format "M8 straps: pitch %.3f, offset %.3f, %s first, spacing %.3f" $pitch $offset $starts $spacing]

# A wider M8 pair in each gap between the pin pairs carries the current
# across to the bump columns, which the narrow straps alone could not.
set wide [dict get $::flow(m8_wide) width]
set wide_spacing [dict get $::flow(m8_wide) spacing]
set gap_centre [expr {$offset + abs($power_y - $ground_y) / 2 + $pitch / 2}]
set wide_offset [expr {fmod($gap_centre - ($wide + $wide_spacing) / 2, $pitch)}]

# bump sites, the VDD grid a quarter pitch below and left of the die's
# centre and the VSS grid a quarter pitch above and right, so that both nets
# get as many bumps
set die [[block] getDieArea]
set die_width [to_microns [$die dx]]
set die_height [to_microns [$die dy]]
set bump_pitch $::flow(bump_pitch)
set pad $::flow(bump_pad)
set reach [expr {int(ceil(max($die_width, $die_height) / $bump_pitch))}]
set bumps {}
foreach {net shift} [list VDD [expr {-$bump_pitch / 4}] VSS [expr {$bump_pitch / 4}]] {
    for {set column -$reach} {$column <= $reach} {incr column} {
        for {set row -$reach} {$row <= $reach} {incr row} {
            set x [expr {$die_width / 2 + $shift + $column * $bump_pitch}]
            set y [expr {$die_height / 2 + $shift + $row * $bump_pitch}]
            if {$x - $pad / 2 >= 0 && $x + $pad / 2 <= $die_width && $y - $pad / 2 >= 0 && $y + $pad / 2 <= $die_height} {
                lappend bumps [list $net $x $y]
            }
        }
    }
}
set first_x [expr {$die_width / 2 - $bump_pitch / 4}]
puts [format "bumps: %d VDD and %d VSS at a pitch of %.1f um" [llength [lsearch -all -index 0 $bumps VDD]] \
    [llength [lsearch -all -index 0 $bumps VSS]] $bump_pitch]

# M9 straps with a VDD strap under every VDD bump's centre. The VSS bumps,
# half a bump pitch off, then lie over VSS straps too.
set m9_pitch [expr {$bump_pitch / $::flow(m9_pairs)}]
set m9_width $::flow(m9_width)
set core_x [to_microns [[[block] getCoreArea] xMin]]
set m9_offset [expr {fmod($first_x - $core_x, $m9_pitch)}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
puts [format "M9 straps: pitch %.4f, offset %.4f, spacing %.4f" $m9_pitch $m9_offset $m9_spacing]

# M7 straps over the partitions in close pairs, with one pair at the middle
# of each partition. The drop analysis feeds a block's current into the
# middle of each supply pin, and with vias 8 um away the pins' own M6 took
# most of the drop.
set m7_width [dict get $::flow(m7_strap) width]
set m7_pitch [dict get $::flow(m7_strap) pitch]
set m7_pair [expr {$m7_width + [dict get $::flow(m7_strap) spacing]}]
set m7_offset [expr {fmod([to_microns [$master getWidth]] / 2 - $m7_pair / 2, $m7_pitch)}]

# standard cells and straps
define_pdn_grid -name core -voltage_domains CORE -pins $::flow(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::flow(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::flow(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[options $::flow(m5_strap)]
add_pdn_stripe -grid core -layer M8 -width [dict get $::flow(m8_strap) width] -spacing $spacing \
    -pitch $pitch -offset $offset -starts_with $starts
add_pdn_stripe -grid core -layer M8 -width $wide -spacing $wide_spacing -pitch $pitch \
    -offset $wide_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches keep the via arrays within the deck's spacing above M5.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
define_pdn_grid -name partition -macro -cells $::flow(partition_master) -voltage_domains CORE \
    -grid_over_pg_pins
add_pdn_stripe -grid partition -layer M7 {*}[options $::flow(m7_strap)] -offset $m7_offset \
    -starts_with POWER
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# M9 straps of each net
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $net [list [to_microns [$box xMin]] [to_microns [$box xMax]] \
                    [to_microns [$box yMin]] [to_microns [$box yMax]]]
            }
        }
    }
}

# feed points on the straps that lie wholly under each pad
set feeds {VDD {} VSS {}}
foreach bump $bumps {
    lassign $bump net x y
    set under 0
    set points {}
    foreach strap [lsort -real -index 0 [dict get $straps $net]] {
        lassign $strap left right bottom top
        if {$left < $x - $pad / 2 || $right > $x + $pad / 2} {
            continue
        }
        incr under
        foreach height $::flow(bump_feeds) {
            if {$y + $height > $bottom && $y + $height < $top} {
                lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] [expr {$y + $height}]]
            }
        }
    }
    if {$under < 2} {
        error [format "bump %s at %.3f %.3f lies over %d of its straps" $net $x $y $under]
    }
    dict lappend feeds $net [join $points ", "]
}
set out [open [file join $::reports bumps.toml] w]
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \["
    foreach points [dict get $feeds $net] {
        puts $out "  $points,"
    }
    puts $out "\]"
}
close $out
puts "bumps: [llength [dict get $feeds VDD]] VDD and [llength [dict get $feeds VSS]] VSS pads feed their straps"

# Every M6 supply pin of every partition must have its M8 strap right above
# it, so that the vias to M7 and on to M8 stand on the pin. With the straps
# off by a fraction of the pitch the pins would still reach M8 along the M7
# straps, with a drop that neither level's check would put on the pins.
set vias {}
foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            set bottom [[[$box getBlockVia] getBottomLayer] getName]
            if {$bottom in {M6 M7}} {
                dict lappend vias $net,$bottom [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set bare 0
set joined 0
foreach inst [partition_instances $::flow(partition_master)] {
    set transform [$inst getTransform]
    foreach net {VDD VSS} {
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M6"} {
                    continue
                }
                set pin [$shape getBox]
                $transform apply $pin
                set layers 0
                foreach bottom {M6 M7} {
                    foreach via [dict get $vias $net,$bottom] {
                        lassign $via x1 y1 x2 y2
                        if {$x1 < [$pin xMax] && $x2 > [$pin xMin] && $y1 < [$pin yMax] && $y2 > [$pin yMin]} {
                            incr layers
                            break
                        }
                    }
                }
                if {$layers == 2} {
                    incr joined
                } else {
                    incr bare
                    puts [format "grid: %s %s pin at y %.3f has no M8 strap above it" \
                        [$inst getName] $net [to_microns [$pin yMin]]]
                }
            }
        }
    }
}
puts "grid: $joined partition supply pins joined to M8, $bare not"
if {$bare} {
    error "$bare partition supply pins have no M8 strap above them"
}

save_stage grid
