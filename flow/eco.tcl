# Hold repair on the routed design

source flow/open.tcl
set_thread_count $back_end_thread_count

# Read the corners and the routed design
load_corners detail_route

set ::clock_tree_built 1
read_constraints
check_endpoints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Time the extracted wires of the routed design
file mkdir $build_dir/eco
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco/routed.spef
read_spef $build_dir/eco/routed.spef
puts "Routed design before the ECO"
report_design_area
report_slack_by_corner

# Note every instance and its place, to find what the repair adds or moves
set block [ord::get_db_block]
set before_area 0.0
array set before_place {}
foreach inst [$block getInsts] {
  set before_place([$inst getName]) [$inst getLocation]
  if {![[$inst getMaster] isFiller]} {
    set before_area [expr {$before_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}

# Repair hold on the extracted wires
# Setup keeps its own margin, so a hold buffer never takes a path below it.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Count the new cells and the cells that the legalizer moved
set added {}
set moved 0
set after_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![info exists before_place($name)]} {
    lappend added $name
  } elseif {$before_place($name) ne [$inst getLocation]} {
    incr moved
  }
  set after_area [expr {$after_area + [$master getWidth] * [$master getHeight]}]
}
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "ECO: %d cells added, %d cells moved, %.2f um2 of cell area added" \
        [llength $added] $moved [expr {($after_area - $before_area) / $dbu_area}]]
foreach name $added {
  puts "ECO: added [[[$block findInst $name] getMaster] getName] $name"
}

# Route the touched nets again
global_route -end_incremental
set drc_report $build_dir/eco/drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/eco/antenna.rpt

run_hook POST_DETAIL_ROUTE_TCL

save_stage eco

# Report timing on the wires as routed after the ECO
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco/rpe.spef
read_spef $build_dir/eco/rpe.spef
puts "Routed design after the ECO"
report_design_area
report_slack_by_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -format full_clock_expanded -scenes fast > $build_dir/eco/timing.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end >> $build_dir/eco/timing.rpt
