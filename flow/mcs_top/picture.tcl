source flow/common/setup.tcl
source flow/$::level/setup.tcl

read_layout_libraries
read_lef $partition_lef
read_def $::env(DEF)

# cells and block outlines only
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M8 Layers/M9 \
        Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/* {Shape Types/Pins}} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
