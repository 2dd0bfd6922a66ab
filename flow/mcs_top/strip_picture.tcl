source flow/common/setup.tcl
source flow/$::level/setup.tcl

read_layout_libraries
read_lef $partition_lef
read_def $::env(DEF)

# cells of the strip and the command register regions, without wires
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 \
        Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/* {Shape Types/Pins}} {
    lappend options -display_option [list $control false]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
save_image -resolution 0.12 -area [list 0 0 $width 70] {*}$options $::env(IMAGE)
