# Floorplan

source flow/open.tcl

# Read kit and netlist
set netlist build/rpe/synth/rpe.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# Measure cells, macros and the scan flop allowance
set db [ord::get_db]
set block [ord::get_db_block]
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
array set scan_twin $scan_swap
set inverter_area [expr {[[$db findMaster $scan_inverter] getArea] / $dbu_area}]
set cell_area 0.0
set macro_area 0.0
set scan_allowance 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / $dbu_area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[info exists scan_twin($name)]} {
    set twin_area [expr {[[$db findMaster $scan_twin($name)] getArea] / $dbu_area}]
    set extra [expr {$twin_area - $area}]
    if {[$master findMTerm Q] ne "NULL"} {
      set extra [expr {$extra + $inverter_area}]
    }
    set scan_allowance [expr {$scan_allowance + $extra}]
    incr flop_count
  }
}
set fill_area [expr {$cell_area + $scan_allowance + $macro_area}]
set core_target [expr {$fill_area / $core_utilization}]

# Solve the L for its width
# core = (W - 2m)(rW - 2m) - f r W^2, with f the notch's share of the box
set m $core_margin
set r $aspect_ratio
set f [expr {$notch_width_fraction * $notch_height_fraction}]
set qa [expr {(1.0 - $f) * $r}]
set qb [expr {-2.0 * $m * (1.0 + $r)}]
set qc [expr {4.0 * $m * $m - $core_target}]
set width_exact [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
set height_exact [expr {$r * $width_exact}]

# Snap the outline to its grid
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
set derived_width [snap $width_exact $outline_grid]
set derived_height [snap $height_exact $outline_grid]
set derived_notch_x [snap [expr {(1.0 - $notch_width_fraction) * $derived_width}] $outline_grid]
set derived_notch_y [snap [expr {(1.0 - $notch_height_fraction) * $derived_height}] $outline_grid]

puts "Outline derivation"
puts [format "  standard cells       %9.1f um2 (%d instances)" $cell_area [expr {[llength [$block getInsts]]}]]
puts [format "  scan flop allowance  %9.1f um2 (%d flops)" $scan_allowance $flop_count]
puts [format "  macros               %9.1f um2" $macro_area]
puts [format "  core at %.0f%%         %9.1f um2" [expr {100 * $core_utilization}] $core_target]
puts [format "  W exact %.2f um, H = %.2f W = %.2f um, margin %.2f um" $width_exact $r $height_exact $m]
puts [format "  snapped to %.2f um: W %.2f, H %.2f, notch corner (%.2f, %.2f)" \
  $outline_grid $derived_width $derived_height $derived_notch_x $derived_notch_y]

# Use the frozen outline once it is set
if {$die_width ne ""} {
  set width $die_width
  set height $die_height
  set corner_x $notch_x
  set corner_y $notch_y
  puts [format "  frozen outline: W %.2f, H %.2f, notch corner (%.2f, %.2f)" $width $height $corner_x $corner_y]
} else {
  set width $derived_width
  set height $derived_height
  set corner_x $derived_notch_x
  set corner_y $derived_notch_y
}
set core_area [expr {($width - 2 * $m) * ($height - 2 * $m) - ($width - $corner_x) * ($height - $corner_y)}]
puts [format "  die %.2f x %.2f um, notch %.2f x %.2f um (%.3f W x %.3f H)" \
  $width $height [expr {$width - $corner_x}] [expr {$height - $corner_y}] \
  [expr {($width - $corner_x) / $width}] [expr {($height - $corner_y) / $height}]]
puts [format "  L-shaped die %.1f um2, core %.1f um2, utilization %.2f%%" \
  [expr {$width * $height - ($width - $corner_x) * ($height - $corner_y)}] $core_area \
  [expr {100.0 * $fill_area / $core_area}]]

# Make the L-shaped die and core
set die_polygon [list 0 0 $width 0 $width $corner_y $corner_x $corner_y $corner_x $height 0 $height]
set core_polygon [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$corner_y - $m}] \
  [expr {$corner_x - $m}] [expr {$corner_y - $m}] [expr {$corner_x - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site

# Make routing tracks
source $platform_dir/openRoad/make_tracks.tcl

run_hook POST_FLOORPLAN_TCL
save_stage floorplan
