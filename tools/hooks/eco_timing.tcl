# laypnr repairs setup, hold and limits on extracted wires, routes each round and undoes a round that loses
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
