# Clock tree options of the router

# Bound the skew and slew of the tree
# The tree builder spends skew on timing unless it is given a bound.
lappend clock_tree_options -max_skew $clock_max_skew -max_slew $clock_max_slew
