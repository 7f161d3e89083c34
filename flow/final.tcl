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

# Write the netlist without fill and taps, the abstract and the constraints
set view_dir $build_dir/views
file mkdir $view_dir
write_verilog -remove_cells [concat $filler_cells $tapcell_master] $view_dir/rpe.v
write_abstract_lef -bloat_occupied_layers $view_dir/rpe.lef

# Cut the abstract's obstructions to the L
# The abstract covers the whole bounding box, notch included, where the host
# interface controller is placed. Each obstruction is cut into its part below
# the notch and its part west of it.
read_outline
set lef_file [open $view_dir/rpe.lef]
set lef_lines [split [read $lef_file] "\n"]
close $lef_file
set in_obstructions 0
set cut_lines {}
foreach line $lef_lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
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
set lef_file [open $view_dir/rpe.lef w]
puts -nonewline $lef_file [join $cut_lines "\n"]
close $lef_file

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
