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

run_hook PRE_GLOBAL_PLACE_TCL

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

run_hook POST_GLOBAL_PLACE_TCL
save_stage global_place
