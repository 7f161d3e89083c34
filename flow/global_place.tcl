# Global placement

source flow/open.tcl
load_stage scan_swap

read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Weight the bus port nets so that port registers sit under their pins
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [regexp {^(pkt_in|cmd_in|cts_out|put_out|cpl_out)_} [$bterm getName]]} {
    $net setWeight $port_net_weight
  }
}

# Hold the corner buses' stations in the inner corner
# Left free, the placer spreads a station's registers along its bus, so an ECO
# or a derivative would move the stage boundary. The region binds only the
# stations; other cells may share it.
set block [ord::get_db_block]
source flow/regions.tcl
set station_region [odb::dbRegion_create $block corner_stations]
$station_region setRegionType INCLUSIVE
foreach box [dict get $regions "Inner corner"] {
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $station_region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}
set station_group [odb::dbGroup_create $station_region corner_stations]
foreach station $corner_stations {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "$station.*" [$inst getName]]} {
      $station_group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "No cell of station $station"
  }
  puts [format "  %-44s %4d cells in the inner corner" $station $count]
}

run_hook PRE_GLOBAL_PLACE_TCL

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

run_hook POST_GLOBAL_PLACE_TCL
save_stage global_place
