# Final database and hand-off netlist, abstract, constraints and parasitics

source flow/open.tcl
set_thread_count $back_end_thread_count

# Read the corners and the routed design
load_corners detail_route

set ::clock_tree_built 1
read_constraints
check_endpoints

# Save the routed design before extraction, which drops the router's patches
save_stage final

# Write the netlist without fill and taps, the abstract and the constraints
set view_dir $build_dir/views
file mkdir $view_dir
write_verilog -remove_cells [concat $filler_cells $tapcell_master] $view_dir/rpe.v
write_abstract_lef -bloat_occupied_layers $view_dir/rpe.lef
write_sdc $view_dir/rpe.sdc
puts "Wrote $view_dir/rpe.v, rpe.lef and rpe.sdc"

# Extract parasitics with the platform's rules
extract_parasitics -ext_model_file $rc_rules
write_spef $view_dir/rpe.spef
read_spef $view_dir/rpe.spef
puts "Wrote $view_dir/rpe.spef"

# Report the final timing by corner
report_design_area
report_slack_by_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -scenes slow > $build_dir/final/timing.rpt
report_checks -path_delay min -format full_clock_expanded -scenes fast >> $build_dir/final/timing.rpt
