# Spare cell groups on a regular grid over the standard-cell rows

source [file join [file dirname [info script]] procs.tcl]

open_stage global_place
run_hook spare

# areas of rows
# Row segments of the same extent that follow each other without a gap form
# one rectangular area. Each area gets its own grid, so a narrow channel
# between SRAMs or partitions still holds a line of groups.
set segments {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend segments [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax] $row]
}
set areas {}
dict for {extent rows} $segments {
    set rows [lsort -integer -index 0 $rows]
    set start [lindex $rows 0]
    set previous $start
    foreach row [lrange $rows 1 end] {
        if {[lindex $row 0] != [lindex $previous 1]} {
            lappend areas [list {*}$extent [lindex $start 0] [lindex $previous 1]]
            set start $row
        }
        set previous $row
    }
    lappend areas [list {*}$extent [lindex $start 0] [lindex $previous 1]]
}

# fixed cells
# Taps stand before this stage, and the legalizer later places every other
# cell around the spares, which are fixed from here on.
set row_height [to_dbu $::kit(row_height)]
set site [to_dbu $::kit(site_width)]
set taken {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc row_at {x y} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
            return $row
        }
    }
    return NULL
}

proc span_free {row x0 x1} {
    set box [$row getBBox]
    if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
        return 0
    }
    if {[dict exists $::taken [$box yMin]]} {
        foreach span [dict get $::taken [$box yMin]] {
            if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
                return 0
            }
        }
    }
    return 1
}

# width of each row of a group
set masters {}
set widths {}
foreach line $::kit(spare_rows) {
    set width 0
    foreach {kind master count} $line {
        set found [[ord::get_db] findMaster $master]
        if {$found eq "NULL"} {
            error "spare: no master $master"
        }
        dict set masters $master $found
        incr width [expr {[$found getWidth] * $count}]
    }
    lappend widths $width
}
set group_width [tcl::mathfunc::max {*}$widths]

# Place the rows of a group centred on a point, or as close to it as the
# fixed cells allow, and fix them there.
proc place_group {index x y} {
    set base [[[row_at $x $y] getBBox] yMin]
    foreach shift {0 -1 1 -2 2} {
        set first [row_at $x [expr {$base + $shift * $::row_height}]]
        set second [row_at $x [expr {$base + ($shift + 1) * $::row_height}]]
        if {$first eq "NULL" || $second eq "NULL"} {
            continue
        }
        set rows [list $first $second]
        for {set step 0} {$step < 200} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$x - $::group_width / 2 + $sign * $step * $::site}]
                set origin [[lindex $rows 0] getOrigin]
                set left [expr {[lindex $origin 0] + (($left - [lindex $origin 0]) / $::site) * $::site}]
                set fits 1
                foreach row $rows width $::widths {
                    set start [expr {$left + ($::group_width - $width) / 2 / $::site * $::site}]
                    if {![span_free $row $start [expr {$start + $width}]]} {
                        set fits 0
                    }
                }
                if {$fits} {
                    return [build_group $index $rows $left]
                }
            }
        }
    }
    error "spare: no room for group $index near ([to_microns $x], [to_microns $y])"
}

proc build_group {index rows left} {
    set prefix [format spare_%03d $index]
    set low [odb::dbNet_create [block] ${prefix}_lo]
    set high [odb::dbNet_create [block] ${prefix}_hi]
    set clock [[[block] findBTerm $::flow(clock_port)] getNet]
    set placed {}
    foreach row $rows line $::kit(spare_rows) width $::widths {
        set x [expr {$left + ($::group_width - $width) / 2 / $::site * $::site}]
        set y [[$row getBBox] yMin]
        foreach {kind master count} $line {
            for {set n 0} {$n < $count} {incr n} {
                set numbered 0
                while {[[block] findInst ${prefix}_${kind}_$numbered] ne "NULL"} {
                    incr numbered
                }
                set inst [odb::dbInst_create [block] [dict get $::masters $master] ${prefix}_${kind}_$numbered]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                        continue
                    }
                    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                        $iterm connect $clock
                    } elseif {$kind in {nand2 and3}} {
                        $iterm connect $high
                    } else {
                        $iterm connect $low
                    }
                }
                if {$kind eq "tiehi"} {
                    [$inst findITerm H] connect $high
                } elseif {$kind eq "tielo"} {
                    [$inst findITerm L] connect $low
                }
                # A dont_touch flop stops the tree builder, so the flop stays free.
                if {$kind ne "sdfh"} {
                    $inst setDoNotTouch 1
                }
                set x [expr {$x + [[$inst getMaster] getWidth]}]
                lappend placed $inst
                dict lappend ::taken $y [list [[$inst getBBox] xMin] $x]
            }
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    return $placed
}

# grid
# Each area holds ceil(W / pitch) x ceil(H / pitch) groups at the centres of
# equal cells, so no two groups of an area are more than a pitch apart.
set pitch [to_dbu $::flow(spare_pitch)]
set index 0
set area_index 0
set report [open [file join $::reports spare.txt] w]
puts $report [format "%-8s %10s %10s %10s %10s %6s %6s" area x0 y0 x1 y1 nx ny]
foreach area [lsort -integer -index 2 [lsort -integer -index 0 $areas]] {
    lassign $area x0 x1 y0 y1
    set nx [expr {int(ceil(double($x1 - $x0) / $pitch))}]
    set ny [expr {int(ceil(double($y1 - $y0) / $pitch))}]
    puts $report [format "%-8d %10.3f %10.3f %10.3f %10.3f %6d %6d" [incr area_index] \
        [to_microns $x0] [to_microns $y0] [to_microns $x1] [to_microns $y1] $nx $ny]
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            set x [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $nx)}]
            set y [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $ny)}]
            # the group's two rows straddle the point
            set y [expr {min($y - $row_height / 2, $y1 - 2 * $row_height)}]
            set y [expr {max($y, $y0)}]
            place_group $index $x $y
            incr index
        }
    }
}
close $report
global_connect

set cells 0
set area 0.0
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr cells
        set area [expr {$area + [instance_area $inst]}]
    }
}
puts [format "spare: %d groups, %d cells, %.1f um2" $index $cells $area]

save_stage spare
report_stage spare [list spare_groups $index spare_area [format %.1f $area]]
