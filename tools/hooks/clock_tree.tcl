# Clock tree options of the router

# Bound the skew that the tree builder may spend on timing, which OpenROAD's own builder does not take.
lappend clock_tree_options -max_skew $clock_max_skew
