# Abstract of the whole subsystem for the chip: LEF, and Liberty and SPEF of one corner
#
# As for the partition, each corner runs in a session of its own, and the
# timing view is written without the SDC's driving cells, which the model
# would otherwise count into every arc from an input.

source [file join [file dirname [info script]] .. common procs.tcl]

set corner [env_or CORNER SS]
set mode [env_or MODE {}]
set lower [string tolower $corner]

read_db [file join $::build final.odb]
read_libraries $corner
run_hook abstract

# constraints of one mode for the hand-off
# The SDC counts its budgets from the mean clock arrival through the sign-off
# helper. Written out on the final layout they name a reference pin instead,
# so the file reads without the helper.
if {$mode ne ""} {
    set_wire_values
    read_spef [file join $::build $::flow(top)_$lower.spef]
    set ::clock_tree_built 1
    read_sdc [file join $::flow_root constraints $::level.$mode.sdc]
    if {$mode eq "func"} {
        foreach file [env_or FUNC_SDC_EXTRA {}] {
            read_sdc [file join $::flow_root $file]
        }
    }
    set written [file join $::build $::flow(top).$mode.sdc]
    write_sdc $written

    # The reset assertion's bounds end at registers that the reset reaches
    # only through the synchronizers' clear arcs. write_sdc leaves the timer
    # setting that times those arcs out, so it heads the file.
    if {[info exists ::sta_preset_clear_arcs_enabled] && $::sta_preset_clear_arcs_enabled} {
        set text [read [set in [open $written]]]
        close $in
        set out [open $written w]
        puts $out "set ::sta_preset_clear_arcs_enabled 1"
        puts -nonewline $out $text
        close $out
    }
    exit
}

# The top's SDC sets its driving cells in every session, so the views read a
# copy without them.
set sdc [file join $::flow_root constraints $::level.func.sdc]
set text [read [set in [open $sdc]]]
close $in
regsub -all -line {^[ \t]*set_driving_cell\M.*$} $text {} text
set views_sdc [file join $::build views_$lower.func.sdc]
set out [open $views_sdc w]
puts -nonewline $out $text
close $out

set ::writing_views 1
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
set_wire_values

# ASAP7's extraction rules hold one model, so the three corners' files carry
# the same parasitics, as in sign-off.
extract_for_timing [file join $::build $::flow(top)_$lower.spef]

# mean latency of the spine's registers on each clock
set out [open [file join $::build $::flow(top)_$lower.latency] w]
foreach clock {clk ring_clk} {
    puts $out [format "%s %.2f" $clock [mean_clock_arrival $clock]]
}
close $out

write_timing_model -library_name $::flow(top)_$lower -cell_name $::flow(top) \
    [file join $::build $::flow(top)_$lower.lib]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers [file join $::build $::flow(top).lef]
}
