# Layout picture of one level from its DEF, in OpenROAD
#
#   LEVEL=ce_antenna PICTURE_DEF=build/ce_antenna/place.def PICTURE=out.png openroad -exit scripts/picture.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow common kit.tcl]

set level $::env(LEVEL)
set def $::env(PICTURE_DEF)
set picture $::env(PICTURE)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]

read_lef $::kit(tech_lef)
foreach lef [concat $::kit(cell_lefs) $::kit(macro_lefs)] {
    read_lef $lef
}
# the top reads its partition as an abstract
if {$level ne "ce_antenna"} {
    if {[info exists ::env(PARTITION_DIR)]} {
        read_lef [file join $::env(PARTITION_DIR) ce_antenna.lef]
    } else {
        read_lef [file join $root build ce_antenna ce_antenna.lef]
    }
}
read_def $def

save_image -width $width $picture
