# Final database and hand-off netlist, abstract, constraints and parasitics

source flow/open.tcl
set_thread_count $back_end_thread_count

# Read the corners and the routed design
load_corners eco

set ::clock_tree_built 1
read_constraints
check_endpoints

# Save the routed design before extraction, which drops the router's patches
save_stage final

# Write the netlist without fill and taps, and the abstract
# The abstract stays beside the database, and make views marks the hand-off copy.
set view_dir $build_dir/views
file mkdir $view_dir
write_verilog -remove_cells [concat $filler_cells $tapcell_master] $view_dir/rpe.v
set abstract $build_dir/final/rpe.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Cut the abstract's obstructions to the L
# The abstract covers the whole bounding box, notch included, where the host
# interface controller is placed. Each obstruction is cut into its part below
# the notch and its part west of it.
# The abstract also blocks every layer of the kit, and the layers above the top
# routing layer are dropped, because the NIC's grid runs over the block there.
read_outline
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set lef_file [open $abstract]
set lef_lines [split [read $lef_file] "\n"]
close $lef_file
set in_obstructions 0
set above_top 0
set cut_lines {}
foreach line $lef_lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set above_top 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    set above_top [expr {[[$tech findLayer $layer_name] getRoutingLevel] > $top_level}]
  }
  if {$above_top} {
    continue
  }
  if {!$in_obstructions || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    lappend cut_lines $line
    continue
  }
  if {$x2 <= $corner_x || $y2 <= $corner_y} {
    lappend cut_lines $line
    continue
  }
  if {$y1 < $corner_y} {
    lappend cut_lines [format "%sRECT  %g %g %g %g ;" $indent $x1 $y1 $x2 $corner_y]
  }
  if {$x1 < $corner_x} {
    lappend cut_lines [format "%sRECT  %g %g %g %g ;" $indent $x1 [expr {max($y1, $corner_y)}] $corner_x $y2]
  }
}
set lef_file [open $abstract w]
puts -nonewline $lef_file [join $cut_lines "\n"]
close $lef_file

puts "Wrote $view_dir/rpe.v and $abstract"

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
