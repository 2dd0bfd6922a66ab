source flow/common/setup.tcl
source flow/$::level/setup.tcl

read_layout_libraries
read_def $build_dir/place.def

save_image -resolution 0.12 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} -display_option {Misc/Instances/* false} \
    $::env(IMAGE)
