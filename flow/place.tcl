# Placement repair and legalization

source flow/open.tcl
load_stage scan_stitch

read_constraints
check_endpoints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

run_hook PRE_PLACE_TCL

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every cell reaches the supply grid
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_timing_histogram -num_bins 8
puts "Setup violations: [sta::endpoint_violation_count max] endpoints"
file mkdir $build_dir/place
report_checks -path_delay max -format full_clock_expanded > $build_dir/place/timing.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint -format end >> $build_dir/place/timing.rpt

run_hook POST_PLACE_TCL
save_stage place
