# Global routing and timing repair on the routes

source flow/open.tcl
set_thread_count $back_end_thread_count

# Read the corners and the clock tree stage
load_corners clock_tree

set ::clock_tree_built 1
read_constraints
check_endpoints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Keep M5 off the pin edge of each macro
# The macro pins are 24 nm squares on M4 at the edge. Where an M5 track
# crosses them, as at every R0 macro, the detailed router drops vias straight
# onto the pins and jams the M5 tracks along the edge. With the strip blocked
# the pins leave on M4 into the street.
set block [ord::get_db_block]
set edge_layer [[[ord::get_db] getTech] findLayer $pin_edge_layer]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - [dbu $pin_edge_inside]}]
    set x1 [expr {[$box xMax] + [dbu $pin_edge_outside]}]
  } else {
    set x0 [expr {[$box xMin] - [dbu $pin_edge_outside]}]
    set x1 [expr {[$box xMin] + [dbu $pin_edge_inside]}]
  }
  odb::dbObstruction_create $block $edge_layer $x0 [$box yMin] $x1 [$box yMax]
}

# Keep back part of each layer for the detailed router
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

run_hook PRE_GLOBAL_ROUTE_TCL

# Route every net
file mkdir $build_dir/global_route
global_route -congestion_report_file $build_dir/global_route/congestion.rpt -verbose

# Report timing by corner
estimate_parasitics -global_routing
puts "Global routes before repair"
report_slack_by_corner

# Repair on the routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin
if {[llength $hold_delay_cells]} {
  set_dont_use $hold_delay_cells
  repair_design
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# Route every net again from scratch
# The incremental routes of the repaired nets leave a few gcell edges a track
# over, which a whole route with its rip-up passes clears in seconds.
set congestion_report $build_dir/global_route/congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose

# Stop on overflow left
# The router ends without an error when a few edges stay over, and writes the
# congestion report only then. Each violation of the report gives its edge's
# overflow in tracks; more than the settings allow stops the stage.
set overflow_tracks 0
set overflow_edges 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  while {[gets $report line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line - tracks]} {
      incr overflow_tracks $tracks
      incr overflow_edges
    }
  }
  close $report
  if {$overflow_edges == 0 && [file size $congestion_report] > 0} {
    error "Global routing left a congestion report with no overflow that this stage can read: $congestion_report"
  }
}
puts "Global routing left $overflow_tracks tracks of overflow on $overflow_edges gcell edges"
if {$overflow_tracks > $final_route_overflow_limit} {
  error "Global routing left overflow over the limit of $final_route_overflow_limit tracks, see $congestion_report"
}

# Report timing, limits and wire
estimate_parasitics -global_routing
puts "Global routes after repair"
report_design_area
report_slack_by_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -scenes slow > $build_dir/global_route/timing.rpt
report_checks -path_delay min -format full_clock_expanded -scenes fast >> $build_dir/global_route/timing.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $build_dir/global_route/timing.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end >> $build_dir/global_route/timing.rpt
report_wire_length -summary -global_route

run_hook POST_GLOBAL_ROUTE_TCL
save_stage global_route
