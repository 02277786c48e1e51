# Metal-only patch of a routed layout: the patch gates on spare cells
#
# Each gate of the synthesized patch takes the nearest free spare of its
# kind, and each clone the nearest free spare flop. Each split builds a
# branch of buffer and inverter spares. Cells are neither added,
# removed, moved nor resized: only connections change. The nets whose pins
# changed lose their wires and are listed for the scratch route.

source [file join [file dirname [info script]] .. flow common procs.tcl]
source [file join [file dirname [info script]] metal_procs.tcl]
source [file join [file dirname [info script]] metal_settings.tcl]

read_db $::env(BASE_ODB)

# patch
set moves {}
set dead_registers {}
set splits {}
set plan [open $::env(METAL_PATCH)]
while {[gets $plan line] >= 0} {
    set line [string trim [regsub {#.*} $line {}]]
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        move { dict lappend moves [lindex $words 1] {*}[lrange $words 2 end] }
        dead { lappend dead_registers [lindex $words 1] }
        split {
            if {[llength $words] < 3} {
                error "metal: a split names its driver pin and at least one load: $line"
            }
            lappend splits [lrange $words 1 end]
        }
    }
}
close $plan

# A register may be both rebuilt and cloned, and only a rebuilt register's
# old cone can be left dead.
set clone_targets {}
set rebuild_targets {}
set cone_cells {}
set cones [open $::env(CONES)]
while {[gets $cones line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        target { dict set [lindex $fields 1]_targets [lindex $fields 2] 1 }
        cell { dict lappend cone_cells [lindex $fields 1] [lindex $fields 2] }
    }
}
close $cones
set clones [dict keys $clone_targets]
set old_cells {}
foreach name [dict keys $rebuild_targets] {
    if {![dict exists $cone_cells $name]} {
        continue
    }
    foreach cell [dict get $cone_cells $name] {
        dict set old_cells $cell 1
    }
}

set gates {}
set outputs {}
set table [open $::env(GATES)]
while {[gets $table line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    set fields [split $line \t]
    switch [lindex $fields 0] {
        gate {
            set pins {}
            foreach pair [lrange $fields 3 end] {
                set at [string first = $pair]
                dict set pins [string range $pair 0 [expr {$at - 1}]] [string range $pair [expr {$at + 1}] end]
            }
            dict set gates [lindex $fields 1] [list [lindex $fields 2] $pins]
        }
        output { lappend outputs [lrange $fields 1 3] }
    }
}
close $table

set registers [register_table]

# what each net connects before the change
proc net_pins {} {
    set result {}
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set ends {}
        foreach iterm [$net getITerms] {
            lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend ends [$bterm getName]
        }
        dict set result [$net getName] [lsort $ends]
    }
    return $result
}
set before [net_pins]

# spares
set free {}
set ties {}
foreach inst [[block] getInsts] {
    set kind [spare_kind [$inst getName]]
    if {$kind eq ""} {
        continue
    }
    if {$kind in {tiehi tielo}} {
        set net [[pin_of $inst [expr {$kind eq "tiehi" ? "H" : "L"}]] getNet]
        if {$net ne "NULL"} {
            dict lappend ties [expr {$kind eq "tiehi"}] [list $net {*}[instance_centre $inst]]
        }
    } elseif {[spare_is_free $inst]} {
        dict lappend free $kind $inst
    }
}
dict for {kind insts} $free {
    puts "metal: [llength $insts] free spares of kind $kind"
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc take_spare {kind place} {
    if {![dict exists $::free $kind] || ![llength [dict get $::free $kind]]} {
        error "metal: no free spare of kind $kind is left"
    }
    set best ""
    set best_distance 1e18
    foreach inst [dict get $::free $kind] {
        set length [distance [instance_centre $inst] $place]
        if {$length < $best_distance} {
            set best $inst
            set best_distance $length
        }
    }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    return $best
}

proc nearest_tie {value place} {
    set best ""
    set best_distance 1e18
    foreach tie [dict get $::ties $value] {
        set length [distance [lrange $tie 1 2] $place]
        if {$length < $best_distance} {
            set best [lindex $tie 0]
            set best_distance $length
        }
    }
    return $best
}

proc net_place {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [instance_centre [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {}
}

# A signal may reach its loads through repair buffers, so a new load joins
# the copy of the net nearest to it. Buffers of the old cones are passed
# over, since they are left dead, and so are copies that reach a port or a
# block's pin, which the scratch route cannot reach on its layers.
proc nearest_copy {net place} {
    set best ""
    set best_distance 1e18
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        set location [net_place $current]
        if {[llength $location] && ![reaches_pin $current] && [distance $location $place] < $best_distance} {
            set best $current
            set best_distance [distance $location $place]
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
                    && ![string match clk* [$inst getName]] && ![dict exists $::old_cells [plain_name [$inst getName]]]} {
                set out [[pin_of $inst Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
    }
    if {$best eq ""} {
        error "metal: [$net getName] reaches a port or a block's pin and has no buffered copy to tap"
    }
    return $best
}

proc signal_place {signal} {
    lassign [split $signal :] kind what
    if {$kind eq "in"} {
        set net [[block] findNet $what]
        if {$net eq "NULL"} {
            error "metal: no net $what in the layout"
        }
        return [net_place $net]
    }
    return {}
}

# clone flops
# Each clone takes the free spare flop nearest the loads that it takes over.
set clone_flops {}
foreach name $clones {
    if {![dict exists $moves $name]} {
        error "metal: the clone of $name takes over no loads"
    }
    set points {}
    foreach load [dict get $moves $name] {
        set slash [string last / $load]
        set inst [[block] findInst [string range $load 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "metal: no instance for the load $load"
        }
        lappend points [instance_centre $inst]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set flop [take_spare sdfh [list $x $y]]
    $flop setDoNotTouch 0
    dict set clone_flops $name $flop
}

# where each gate belongs
# Gates start at the registers that their module feeds, and move to the mean
# of what they connect, four times over. A gate that drives a register's D
# stays at the register, since a weak spare at the far end of a long wire
# broke the slew limit there.
set place {}
set target_place {}
foreach output $outputs {
    lassign $output module name signal
    if {[string match metal_clone_* $module]} {
        set at [instance_centre [dict get $clone_flops $name]]
    } else {
        set at [instance_centre [find_register $registers $name]]
    }
    dict lappend target_place $module $at
    dict lappend target_place $signal $at
}
dict for {gate entry} $gates {
    set module [lindex [split $gate /] 0]
    set points [dict get $target_place $module]
    dict set place $gate [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                               [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
    set next {}
    dict for {gate entry} $gates {
        lassign $entry kind pins
        set points {}
        set drives {}
        dict for {pin signal} $pins {
            if {[dict exists $target_place $signal] && $pin in {Y}} {
                lappend drives {*}[dict get $target_place $signal]
            }
        }
        if {[llength $drives]} {
            dict set next $gate [list [expr {[tcl::mathop::+ {*}[lmap point $drives {lindex $point 0}]] / [llength $drives]}] \
                                      [expr {[tcl::mathop::+ {*}[lmap point $drives {lindex $point 1}]] / [llength $drives]}]]
            continue
        }
        dict for {pin signal} $pins {
            set location [signal_place $signal]
            if {[llength $location]} {
                lappend points $location
            }
            if {[dict exists $target_place $signal]} {
                lappend points {*}[dict get $target_place $signal]
            }
            dict for {other other_entry} $gates {
                if {$other ne $gate && $signal in [dict values [lindex $other_entry 1]]} {
                    lappend points [dict get $place $other]
                }
            }
        }
        if {[llength $points]} {
            dict set next $gate [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                                      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        } else {
            dict set next $gate [dict get $place $gate]
        }
    }
    set place $next
}

# spares for the gates
set used {}
dict for {gate entry} $gates {
    set spare [take_spare [lindex $entry 0] [dict get $place $gate]]
    set length [to_microns [distance [instance_centre $spare] [dict get $place $gate]]]
    if {$length > $::metal(spare_reach)} {
        error [format "metal: the nearest free %s spare for %s is %.1f um away: bar %s from the patch" \
            [lindex $entry 0] $gate $length [lindex $entry 0]]
    }
    dict set used $gate $spare
    puts [format "metal: %s on %s, %.1f um from its place" $gate [$spare getName] \
        [to_microns [distance [instance_centre $spare] [dict get $place $gate]]]]
}

# rewiring
set untouched {}
# The tie nets and the spares are dont_touch, which is lifted for the edit
# and set again on whatever stays tied.
foreach net [[block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend untouched $net
    }
}
set new_nets {}
proc signal_net {signal place} {
    lassign [split $signal :] kind what
    switch $kind {
        in { return [nearest_copy [[block] findNet $what] $place] }
        const { return [nearest_tie $what $place] }
        net {
            if {![dict exists $::new_nets $what]} {
                dict set ::new_nets $what [odb::dbNet_create [block] metal_net_[expr {[dict size $::new_nets] + 1}]]
            }
            return [dict get $::new_nets $what]
        }
    }
    error "metal: signal $signal not understood"
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

dict for {gate spare} $used {
    $spare setDoNotTouch 0
    set at [instance_centre $spare]
    dict for {pin signal} [lindex [dict get $gates $gate] 1] {
        attach [pin_of $spare $pin] [signal_net $signal $at]
    }
}

# next states
set moved_inputs 0
foreach output $outputs {
    lassign $output module name signal
    if {[string match metal_clone_* $module]} {
        set flop [dict get $clone_flops $name]
    } else {
        set flop [find_register $registers $name]
    }
    attach [pin_of $flop D] [signal_net $signal [instance_centre $flop]]
    incr moved_inputs
}

# clones
# The spare flop's clock already sits on a leaf of the free clock. It is
# stitched into the chain of that leaf between two flops whose scan path
# runs directly, so that the chain keeps one leaf.
proc chain_pairs {clock} {
    set pairs {}
    foreach iterm [$clock getITerms] {
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || [spare_kind [$inst getName]] ne ""} {
            continue
        }
        set next [[pin_of $inst QN] getNet]
        if {$next eq "NULL"} {
            continue
        }
        foreach load [$next getITerms] {
            set follower [$load getInst]
            if {[[$load getMTerm] getName] eq "SI" && [[pin_of $follower CLK] getNet] eq $clock} {
                lappend pairs [list $inst $follower]
            }
        }
    }
    return $pairs
}

dict for {name flop} $clone_flops {
    set register [find_register $registers $name]
    set clock [[pin_of $flop CLK] getNet]
    set best ""
    set best_distance 1e18
    foreach pair [chain_pairs $clock] {
        set length [distance [instance_centre [lindex $pair 0]] [instance_centre $flop]]
        if {$length < $best_distance} {
            set best $pair
            set best_distance $length
        }
    }
    if {$best eq ""} {
        error "metal: no chain runs directly on the leaf [$clock getName] of [$flop getName]"
    }
    lassign $best previous follower
    set output [odb::dbNet_create [block] metal_clone_[regsub -all {[^A-Za-z0-9_]} $name _]]
    attach [pin_of $flop QN] $output
    attach [pin_of $flop SE] [[pin_of $previous SE] getNet]
    attach [pin_of $flop SI] [[pin_of $previous QN] getNet]
    attach [pin_of $follower SI] $output

    # Every moved load must read a copy of the register's output.
    set copies [list [[pin_of $register QN] getNet]]
    foreach net $copies {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend copies [[pin_of $inst Y] getNet]
            }
        }
    }
    foreach load [dict get $moves $name] {
        set slash [string last / $load]
        set iterm [pin_of [[block] findInst [string range $load 0 [expr {$slash - 1}]]] [string range $load [expr {$slash + 1}] end]]
        if {[$iterm getNet] ni $copies} {
            error "metal: $load does not read $name"
        }
        attach $iterm $output
    }
    puts [format "metal: clone of %s on %s, between %s and %s on %s, %d loads moved" $name [$flop getName] \
        [plain_name [$previous getName]] [plain_name [$follower getName]] [$clock getName] [llength [dict get $moves $name]]]
}

# splits
# The loads leave their nets, which stay on the old tree, and join a new
# branch from the driver pin. Each load keeps the polarity that it had, found
# by counting the inverters between its net and the driver's. Loads are taken
# farthest first, and each grows a chain from a cell of the branch, with a
# spare near each ideal point along the way.
proc find_pin {name} {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [[block] findInst [regsub -all {([\[\]])} $inst_name {\\\1}]]
    }
    if {$slash < 1 || $inst eq "NULL"} {
        error "metal: no pin $name in the layout"
    }
    return [pin_of $inst [string range $name [expr {$slash + 1}] end]]
}

proc polarity_from {net driver_net load} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $driver_net} {
            return [expr {$inversions % 2}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "metal: $load is not reached from the split's driver: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master] || [string match clk* [$inst getName]]} {
            error "metal: $load is reached from the split's driver through [plain_name [$inst getName]] ($master),\
                not through buffers and inverters only"
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        }
        set net [[pin_of $inst A] getNet]
    }
    error "metal: $load is more than 64 buffers and inverters from the split's driver"
}

proc nearest_free {kind place taken} {
    set best ""
    set best_distance 1e18
    if {![dict exists $::free $kind]} {
        return ""
    }
    foreach inst [dict get $::free $kind] {
        if {$inst in $taken} {
            continue
        }
        set length [distance [instance_centre $inst] $place]
        if {$length < $best_distance} {
            set best $inst
            set best_distance $length
        }
    }
    return $best
}

# Spares for a chain from one point to another: a buffer near each of the
# points that cut the way into equal parts. Where the polarity must turn,
# the last of them is an inverter, or a lone inverter stands at the end of a
# short chain, since an inverter at the end of a long one would add a stage
# that drives nothing. More parts are tried while a part is longer than the
# spacing.
proc chain_spares {from to invert} {
    set spacing [to_dbu $::metal(repeater_spacing)]
    set length [distance $from $to]
    set parts [expr {max(1, int(ceil(double($length) / $spacing)))}]
    for {set tries 0} {$tries < 4} {incr tries; incr parts} {
        set wanted {}
        for {set index 1} {$index < $parts} {incr index} {
            lappend wanted [list buf [expr {double($index) / $parts}]]
        }
        if {$invert && $parts > 1} {
            lset wanted end 0 inv
        } elseif {$invert} {
            lappend wanted [list inv 1.0]
        }
        set cells {}
        set taken {}
        foreach item $wanted {
            lassign $item kind share
            set point [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
                            [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
            set spare [nearest_free $kind $point $taken]
            if {$spare eq ""} {
                error "metal: no free $kind spare is left for a split"
            }
            lappend taken $spare
            lappend cells [list $spare $kind $point]
        }
        set previous $from
        set longest 0
        foreach cell $cells {
            set at [instance_centre [lindex $cell 0]]
            set longest [expr {max($longest, [distance $previous $at])}]
            set previous $at
        }
        set longest [expr {max($longest, [distance $previous $to])}]
        if {$longest <= $spacing} {
            return $cells
        }
    }
    error [format "metal: no chain of free spares from (%.1f, %.1f) to (%.1f, %.1f) keeps its parts within %.1f um" \
        [to_microns [lindex $from 0]] [to_microns [lindex $from 1]] [to_microns [lindex $to 0]] \
        [to_microns [lindex $to 1]] $::metal(repeater_spacing)]
}

proc claim_spare {spare kind} {
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $spare]
    $spare setDoNotTouch 0
}

set split_cells {}
set split_nets 0
set branch_reach 0
set record [open [file join $::build metal_split.tsv] w]
puts $record "# written by the patch stage: branches of the splits, their cells and loads"
foreach split $splits {
    set driver_name [lindex $split 0]
    set driver_pin [find_pin $driver_name]
    if {![$driver_pin isOutputSignal]} {
        error "metal: the split's driver $driver_name is no output"
    }
    set driver_net [$driver_pin getNet]
    set origin [instance_centre [$driver_pin getInst]]

    set loads {}
    foreach name [lrange $split 1 end] {
        set iterm [find_pin $name]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            error "metal: the split's load $name is no connected input"
        }
        if {[reaches_pin [$iterm getNet]]} {
            error "metal: the net of $name reaches a port or a block's pin, which the scratch route does not take"
        }
        set at [instance_centre [$iterm getInst]]
        lappend loads [list $name $iterm [polarity_from [$iterm getNet] $driver_net $name] $at [distance $origin $at]]
    }
    set loads [lsort -integer -decreasing -index 4 $loads]
    set branch_reach [expr {max($branch_reach, [lindex $loads 0 4])}]

    # root buffer at the driver
    set root [nearest_free buf $origin {}]
    if {$root eq "" || [distance [instance_centre $root] $origin] > [to_dbu $::metal(repeater_spacing)]} {
        error "metal: no free buf spare within $::metal(repeater_spacing) um of $driver_name"
    }
    claim_spare $root buf
    set net [odb::dbNet_create [block] metal_split_[incr split_nets]]
    attach [pin_of $root A] $driver_net
    attach [pin_of $root Y] $net
    set nodes [list [list $root $net [instance_centre $root] 0 0]]
    puts $record [join [list cell [$root getName] buf [plain_name [$driver_net getName]] [$net getName] 0 \
        [to_microns [lindex $origin 0]] [to_microns [lindex $origin 1]]] \t]
    lappend split_cells [list $root buf $driver_name]

    foreach load $loads {
        lassign $load name iterm polarity at
        # The chain starts at the branch cell that leaves the fewest stages
        # to the load plus new spares, counting a part for each spacing of
        # the way. A tie goes to the later cell, which shares more of the
        # branch.
        set best ""
        set best_cost 1e18
        foreach node $nodes {
            set parts [expr {max(1, int(ceil(double([distance [lindex $node 2] $at]) / [to_dbu $::metal(repeater_spacing)])))}]
            set new_cells [expr {$parts - 1 + ($parts == 1 && $polarity != [lindex $node 3])}]
            set cost [expr {[lindex $node 4] + $parts + $new_cells}]
            if {$cost <= $best_cost} {
                set best $node
                set best_cost $cost
            }
        }
        lassign $best inst net place branch_polarity depth
        foreach cell [chain_spares $place $at [expr {$polarity != $branch_polarity}]] {
            lassign $cell spare kind point
            claim_spare $spare $kind
            set next [odb::dbNet_create [block] metal_split_[incr split_nets]]
            if {$kind eq "inv"} {
                set branch_polarity [expr {1 - $branch_polarity}]
            }
            attach [pin_of $spare A] $net
            attach [pin_of $spare Y] $next
            puts $record [join [list cell [$spare getName] $kind [$net getName] [$next getName] $branch_polarity \
                [to_microns [lindex $point 0]] [to_microns [lindex $point 1]]] \t]
            lappend split_cells [list $spare $kind $driver_name]
            set net $next
            set place [instance_centre $spare]
            lappend nodes [list $spare $net $place $branch_polarity [incr depth]]
        }
        puts $record [join [list load $name [plain_name [[$iterm getNet] getName]] [$net getName] $polarity] \t]
        attach $iterm $net
        puts [format "metal: split of %s: %s on %s, %s polarity, %.1f um from the driver" $driver_name $name \
            [$net getName] [expr {$polarity ? "inverted" : "same"}] [to_microns [lindex $load 4]]]
    }
}
close $record
if {[llength $splits]} {
    set counts {}
    foreach cell $split_cells {
        dict incr counts [lindex $cell 1]
    }
    puts [format "metal: splits: %d branches, %d nets, %s, farthest load %.1f um from its driver" [llength $splits] \
        $split_nets [join [lmap {kind count} $counts {format "%d %s" $count $kind}] ", "] [to_microns $branch_reach]]
}

# route layers
# The split's reach picks the layers, and a patch without splits keeps the
# level's own.
set route_layers $::metal(route_layers,$::level)
if {[llength $splits]} {
    lassign $::metal(branch_layers,$::level) near near_layers middle middle_layers far_layers
    set reach [to_microns $branch_reach]
    set route_layers [expr {$reach <= $near ? $near_layers : ($reach <= $middle ? $middle_layers : $far_layers)}]
}
set out [open [file join $::build route_layers.txt] w]
puts $out $route_layers
close $out
puts "metal: route layers $route_layers"

# dead logic
# Registers that the patch drops keep their clock and chain place, with D
# tied low. Gates of the old cones that now drive nothing are cut from their
# nets and tied low where they stand.
foreach name $dead_registers {
    set register [find_register $registers $name]
    attach [pin_of $register D] [nearest_tie 0 [instance_centre $register]]
}
set dead {}
set changed_again 1
while {$changed_again} {
    set changed_again 0
    dict for {name flag} $old_cells {
        if {[dict exists $dead $name]} {
            continue
        }
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            set inst [[block] findInst [regsub -all {([\[\]])} $name {\\\1}]]
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                incr loaded
            }
        }
        if {$loaded} {
            continue
        }
        set at [instance_centre $inst]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    $iterm disconnect
                    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                        odb::dbNet_destroy $net
                    }
                }
            } else {
                attach $iterm [nearest_tie 0 $at]
            }
        }
        dict set dead $name 1
        set changed_again 1
    }
}
puts "metal: [dict size $dead] gates of the old cones left dead and tied low"

foreach net $untouched {
    if {![catch {$net getName}]} {
        $net setDoNotTouch 1
    }
}

# changed nets
set after [net_pins]
set changed {}
dict for {name ends} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $ends} {
        set net [[block] findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend changed $name
    }
}
set removed {}
dict for {name ends} $before {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}
set out [open $::env(CHANGED_NETS) w]
puts $out [join [lsort [concat $changed $removed]] \n]
close $out

# report
set by_kind {}
set out [open [file join $::build metal_spares.txt] w]
puts $out "# spare\tkind\tpatch gate"
dict for {gate spare} $used {
    dict incr by_kind [lindex [dict get $gates $gate] 0]
    puts $out "[$spare getName]\t[lindex [dict get $gates $gate] 0]\t$gate"
}
dict for {name flop} $clone_flops {
    dict incr by_kind sdfh
    puts $out "[$flop getName]\tsdfh\tclone of $name"
}
foreach cell $split_cells {
    lassign $cell spare kind driver
    dict incr by_kind $kind
    puts $out "[$spare getName]\t$kind\tsplit of $driver"
}
close $out
set out [open [file join $::build metal_dead.txt] w]
puts $out [join [lsort [dict keys $dead]] \n]
close $out
set summary [join [lmap {kind count} $by_kind {format "%d %s" $count $kind}] ", "]
puts "metal: spares used: $summary"
puts "metal: [llength $changed] nets changed ([expr {[dict size $new_nets] + $split_nets}] new, [llength $removed] taken out), $moved_inputs register inputs moved"
append_metrics "$::level\tmetal_patch\tspares [dict size $used] gates [dict size $clone_flops] flops [llength $split_cells] repeaters\tchanged_nets [llength $changed]\tremoved_nets [llength $removed]\tdead [dict size $dead]"

write_def $::env(PATCHED_DEF)
