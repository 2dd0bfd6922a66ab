# laypnr's tree builder spends skew on timing unless it is bounded
lappend clock_tree_options -max_skew $clock_max_skew
