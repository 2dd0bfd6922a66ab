# laypnr evens out the built tree
repair_clock_tree -max_skew $clock_max_skew
