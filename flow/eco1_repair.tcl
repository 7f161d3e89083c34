# Engineering change 1: hold and setup repair by added cells only

source flow/open.tcl
set_thread_count $back_end_thread_count

# Read the corners and the edited design
load_corners edit

set ::clock_tree_built 1
read_constraints
check_endpoints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set block [ord::get_db_block]
set stage_dir $build_dir/eco
file mkdir $stage_dir

# Time the extracted wires of the edited design
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/edited.spef
read_spef $stage_dir/edited.spef
puts "Edited design before repair"
report_slack_by_corner

# Keep every cell as it is, so that the repair can only add cells
# The clock nets are kept too, so that no repair reaches the tree.
array set start_status {}
array set start_master {}
set kept {}
foreach inst [$block getInsts] {
  set start_status([$inst getName]) [$inst getPlacementStatus]
  set start_master([$inst getName]) [[$inst getMaster] getName]
  if {![[$inst getMaster] isFiller]} {
    lappend kept [$inst getName]
  }
}
set_dont_touch [get_cells $kept]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
set_dont_touch [get_nets $clock_nets]
puts "ECO repair: [llength $kept] cells and [llength $clock_nets] clock nets kept"

# Find the worst slack of a side over every corner
proc worst_slack {side} {
  global corners
  set worst 1e9
  foreach corner $corners {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Repair hold, then any setup miss, by buffers alone, where an end misses
# The repair is skipped where every end meets its margin, because the repair
# also pads ends that meet hold narrowly, which took 1,565 buffers in the
# trial ECO for no end that missed. A hook of the router in use can narrow the
# repair further.
remove_fillers
global_route -start_incremental
set worst_hold [worst_slack min]
set worst_setup [worst_slack max]
puts [format "ECO repair: worst hold %.1f ps against %.1f, worst setup %.1f ps against %.1f" \
        $worst_hold $eco_hold_margin $worst_setup $setup_margin]
if {$worst_hold < $eco_hold_margin || $worst_setup < $setup_margin} {
  if {[info exists ::env(ECO1_REPAIR_TCL)] && $::env(ECO1_REPAIR_TCL) ne ""} {
    run_hook ECO1_REPAIR_TCL
  } else {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -skip_size_down -match_cell_footprint
    repair_timing -setup -setup_margin $setup_margin -sequence buffer -skip_pin_swap -skip_gate_cloning -skip_size_down \
      -skip_buffer_removal -skip_last_gasp -skip_vt_swap
  }
} else {
  puts "ECO repair: every end meets its margins at every corner, nothing to repair"
}

# Place the added cells with every start cell locked
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_status($name)]} {
    $inst setPlacementStatus $start_status($name)
  }
}
check_placement -verbose

# Count what the repair added, and stop on any start cell that changed
set added {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_master($name)]} {
    lappend added $name
  } elseif {$start_master($name) ne [[$inst getMaster] getName]} {
    puts "ECO repair: $name changed from $start_master($name) to [[$inst getMaster] getName]"
    incr changed
  }
}
puts "ECO repair: [llength $added] cells added, $changed start cells changed"
foreach name $added {
  puts "ECO repair: added [[[$block findInst $name] getMaster] getName] $name"
}
if {$changed > 0} {
  error "The repair changed $changed start cells"
}

# Route the touched nets again
global_route -end_incremental

# Read the nets whose pins the edit stage changed
set touched_file [open $build_dir/edit/touched_nets.txt]
set touched_names [split [string trim [read $touched_file]] "\n"]
close $touched_file

# Route with every clock net that kept its pins held where it lies
# The router may move such a net to make way, so each one that it moved is
# put back and the signal wires around it are routed again.
source flow/eco1_hold.tcl
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [lsearch -exact $touched_names [$net getName]] < 0} {
    lappend held_nets [$net getName]
  }
}
puts "ECO: [llength $held_nets] clock nets held"
route_holding $held_nets $stage_dir

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $stage_dir/antenna.rpt

run_hook POST_DETAIL_ROUTE_TCL

save_stage eco

# Report timing on the wires as routed after the repair
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/rpe.spef
read_spef $stage_dir/rpe.spef
puts "Routed design after the repair"
report_design_area
report_slack_by_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -format full_clock_expanded -scenes fast > $stage_dir/timing.rpt
report_checks -path_delay max -format full_clock_expanded -scenes slow >> $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end >> $stage_dir/timing.rpt
