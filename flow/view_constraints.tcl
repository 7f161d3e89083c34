# Constraints of one mode for the hand-off

source flow/open.tcl
set_thread_count $back_end_thread_count

# Read the routed design at every corner, with its extracted wires
load_corners final
set view_dir $build_dir/views
read_spef $view_dir/rpe.spef

# Read this mode's constraints as the block was closed
# The port budgets are then written against the register clock pin that
# lies nearest the mean arrival of this layout's tree.
# The functional mode keeps the flow's own constraints, which a speed grade names.
set mode $::env(VIEW_MODE)
if {$mode ne "func"} {
  set ::env(FLOW_SDC) constraints/rpe_$mode.sdc
}
set ::clock_tree_built 1
read_constraints
check_endpoints

write_sdc $view_dir/rpe_$mode.sdc
puts "Wrote $view_dir/rpe_$mode.sdc"
