# The partition's floorplan as a block, for laying out the top before the partition is routed.
read_db $::env(PARTITION_FLOORPLAN)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
