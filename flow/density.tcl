# Density by floorplan region

source flow/open.tcl
load_stage place

source flow/regions.tcl

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

# Sum the row area inside each region
foreach {name boxes} $regions {
  set row_area($name) 0.0
  set cell_area($name) 0.0
  set cell_count($name) 0
  set macro_count($name) 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx0 [micron [$box xMin]]
  set ry0 [micron [$box yMin]]
  set rx1 [micron [$box xMax]]
  set ry1 [micron [$box yMax]]
  foreach {name boxes} $regions {
    foreach region_box $boxes {
      lassign $region_box x0 y0 x1 y1
      set row_area($name) [expr {$row_area($name) + [overlap $rx0 $rx1 $x0 $x1] * [overlap $ry0 $ry1 $y0 $y1]}]
    }
  }
}

# Split a top-level module that holds over a third of the cells into its parts
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set total_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set area [expr {[[$inst getMaster] getArea] / $dbu_area}]
    set top [lindex [split [$inst getName] "./"] 0]
    if {![info exists top_area($top)]} {
      set top_area($top) 0.0
    }
    set top_area($top) [expr {$top_area($top) + $area}]
    set total_area [expr {$total_area + $area}]
  }
}

# Sum cell area at each cell's centre, and by module
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [region_of $x $y]
  if {$name eq ""} {
    incr outside
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    incr macro_count($name)
    continue
  }
  set area [expr {[[$inst getMaster] getArea] / $dbu_area}]
  set cell_area($name) [expr {$cell_area($name) + $area}]
  incr cell_count($name)
  set path [split [$inst getName] "./"]
  if {[llength $path] == 1} {
    set module "top level"
  } elseif {[llength $path] > 2 && $top_area([lindex $path 0]) > $total_area / 3} {
    set module [join [lrange $path 0 1] .]
  } else {
    set module [lindex $path 0]
  }
  if {![info exists module_area($name,$module)]} {
    set module_area($name,$module) 0.0
  }
  set module_area($name,$module) [expr {$module_area($name,$module) + $area}]
}
if {$outside > 0} {
  error "$outside instances lie outside every region"
}

# Print and write the table
set lines {}
lappend lines [format "%-34s %7s %6s %9s %9s %7s  %s" Region Macros Cells "Rows um2" "Cells um2" Density "Largest modules by area"]
set total_rows 0.0
set total_cells 0.0
foreach {name boxes} $regions {
  set shares {}
  foreach key [array names module_area "$name,*"] {
    lappend shares [list [lindex [split $key ,] end] $module_area($key)]
  }
  set largest {}
  foreach share [lrange [lsort -real -decreasing -index 1 $shares] 0 2] {
    lappend largest [format "%s %.0f%%" [lindex $share 0] [expr {100.0 * [lindex $share 1] / max($cell_area($name), 1e-9)}]]
  }
  lappend lines [format "%-34s %7d %6d %9.0f %9.0f %6.1f%%  %s" $name $macro_count($name) $cell_count($name) \
    $row_area($name) $cell_area($name) [expr {100.0 * $cell_area($name) / max($row_area($name), 1e-9)}] [join $largest ", "]]
  set total_rows [expr {$total_rows + $row_area($name)}]
  set total_cells [expr {$total_cells + $cell_area($name)}]
}
lappend lines [format "%-34s %7s %6s %9.0f %9.0f %6.1f%%" "Whole core" "" "" $total_rows $total_cells [expr {100.0 * $total_cells / $total_rows}]]
set channel [open $build_dir/place/density.txt w]
puts $channel "# Standard cell density by floorplan region after placement, taps included"
foreach line $lines {
  puts $line
  puts $channel $line
}

# Locate each bus station by the centre of its cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*?u_station_[A-Za-z0-9]+_[0-9]+)[./]} $name -> station]} {
    continue
  }
  set box [$inst getBBox]
  lappend station_x($station) [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend station_y($station) [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set lines [list "" [format "%-48s %6s %8s %8s  %s" "Bus station" Cells "x um" "y um" Region]]
foreach station [lsort [array names station_x]] {
  set count [llength $station_x($station)]
  set x [expr {[tcl::mathop::+ {*}$station_x($station)] / $count}]
  set y [expr {[tcl::mathop::+ {*}$station_y($station)] / $count}]
  lappend lines [format "%-48s %6d %8.1f %8.1f  %s" $station $count $x $y [region_of $x $y]]
}
foreach line $lines {
  puts $line
  puts $channel $line
}
close $channel
puts "Wrote $build_dir/place/density.txt"
