# Timing model of one corner

source flow/open.tcl
set_thread_count $back_end_thread_count

# Read this corner alone
# With several corners loaded, the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/final/rpe.odb
set_dont_use $dont_use_cells

# Read the constraints without the port drivers
# The model would count the clock port's driving cell into every arc.
rename set_driving_cell _set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell ""
rename _set_driving_cell set_driving_cell

# Time the extracted wires and write the model
set view_dir $build_dir/views
read_spef $view_dir/rpe.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name rpe_$corner -cell_name rpe $view_dir/rpe_$corner.lib
puts "Wrote $view_dir/rpe_$corner.lib"
