# Detailed routing and filler

source flow/open.tcl
set_thread_count $back_end_thread_count

# Read the corners and the global routes
load_corners global_route

set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

run_hook PRE_DETAIL_ROUTE_TCL

# Route on M2 to M7, nothing above
file mkdir $build_dir/detail_route
set drc_report $build_dir/detail_route/drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Fill every row, taps kept
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check antennas and report wire
check_antennas -report_file $build_dir/detail_route/antenna.rpt
report_wire_length -summary -detailed_route

run_hook POST_DETAIL_ROUTE_TCL

# Save before extraction, which drops the router's patches
save_stage detail_route

# Report timing on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/detail_route/rpe.spef
read_spef $build_dir/detail_route/rpe.spef
puts "Detailed routes"
report_design_area
report_slack_by_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -scenes slow > $build_dir/detail_route/timing.rpt
report_checks -path_delay min -format full_clock_expanded -scenes fast >> $build_dir/detail_route/timing.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $build_dir/detail_route/timing.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end >> $build_dir/detail_route/timing.rpt
foreach corner $corners {
  puts "Clock at $corner"
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
