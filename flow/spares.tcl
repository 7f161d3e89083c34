# Spare cells

set db [ord::get_db]
set block [ord::get_db_block]
read_outline

# Masters of the spare kinds
foreach {kind master} $spare_masters {
  if {[$db findMaster $master] eq "NULL"} {
    error "No master $master for spare kind $kind"
  }
}
array set spare_master $spare_masters

# Gather placed standard cells for the density and unit queries
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [$inst getName] \
    [expr {([micron [$box xMin]] + [micron [$box xMax]]) / 2.0}] \
    [expr {([micron [$box yMin]] + [micron [$box yMax]]) / 2.0}] \
    [expr {[micron [$box dx]] * [micron [$box dy]]}]]
}
puts "Spare cells: [llength $cells] placed standard cells"

# Merge macros that stand closer than spare_field_gap into fields
# The streets, back gaps and bank gaps between them then lie inside a field.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
  }
}
set fields $macro_boxes
set merged 1
while {$merged} {
  set merged 0
  set next {}
  foreach box $fields {
    lassign $box x0 y0 x1 y1
    set joined 0
    for {set index 0} {$index < [llength $next]} {incr index} {
      lassign [lindex $next $index] a0 b0 a1 b1
      if {$x0 - $spare_field_gap < $a1 && $a0 - $spare_field_gap < $x1 &&
          $y0 - $spare_field_gap < $b1 && $b0 - $spare_field_gap < $y1} {
        lset next $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend next $box
    }
  }
  set fields $next
}
foreach box $fields {
  puts [format "  macro field %7.2f %7.2f %7.2f %7.2f" {*}$box]
}

# Check a group place against the outline, the notch, the fields and the logic
# A group must keep spare_edge_clearance from every edge of the L, where the pins
# are, and stay out of the macro fields. A grid group must also sit among placed
# logic; a dense group sits at its unit's own cells by construction.
proc place_problem {x y {logic_check 1}} {
  global width height corner_x corner_y fields cells
  global spare_edge_clearance spare_field_clearance spare_group_half_width spare_group_half_height
  global spare_density_window spare_min_density
  set x0 [expr {$x - $spare_group_half_width}]
  set x1 [expr {$x + $spare_group_half_width}]
  set y0 [expr {$y - $spare_group_half_height}]
  set y1 [expr {$y + $spare_group_half_height}]
  set edge $spare_edge_clearance
  if {$x0 < $edge || $y0 < $edge || $x1 > $width - $edge || $y1 > $height - $edge} {
    return "edge"
  }
  if {$x1 > $corner_x - $edge && $y1 > $corner_y - $edge} {
    return "notch"
  }
  foreach box $fields {
    lassign $box a0 b0 a1 b1
    set clearance $spare_field_clearance
    if {$x1 > $a0 - $clearance && $x0 < $a1 + $clearance && $y1 > $b0 - $clearance && $y0 < $b1 + $clearance} {
      return "macro field"
    }
  }
  if {!$logic_check} {
    return ""
  }
  set half [expr {$spare_density_window / 2.0}]
  set area 0.0
  foreach cell $cells {
    lassign $cell name cx cy cell_area
    if {abs($cx - $x) < $half && abs($cy - $y) < $half} {
      set area [expr {$area + $cell_area}]
    }
  }
  set density [expr {$area / ($spare_density_window * $spare_density_window)}]
  if {$density < $spare_min_density} {
    return [format "density %.2f" $density]
  }
  return ""
}

# Move a point inside the edge clearance, by the shorter way out of the notch's
proc inside_clearance {x y} {
  global width height corner_x corner_y spare_edge_clearance spare_group_half_width spare_group_half_height
  set margin_x [expr {$spare_edge_clearance + $spare_group_half_width}]
  set margin_y [expr {$spare_edge_clearance + $spare_group_half_height}]
  set x [expr {min(max($x, $margin_x), $width - $margin_x)}]
  set y [expr {min(max($y, $margin_y), $height - $margin_y)}]
  set limit_x [expr {$corner_x - $margin_x}]
  set limit_y [expr {$corner_y - $margin_y}]
  if {$x > $limit_x && $y > $limit_y} {
    if {$x - $limit_x < $y - $limit_y} {
      set x $limit_x
    } else {
      set y $limit_y
    }
  }
  return [list $x $y]
}

# Find the placement region box that holds a point, or a group at it wholly
proc region_box {x y {whole 0}} {
  global spare_group_half_width spare_group_half_height
  set half_width [expr {$whole ? $spare_group_half_width : 0.0}]
  set half_height [expr {$whole ? $spare_group_half_height : 0.0}]
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x - $half_width >= [micron [$box xMin]] && $x + $half_width <= [micron [$box xMax]] &&
          $y - $half_height >= [micron [$box yMin]] && $y + $half_height <= [micron [$box yMax]]} {
        return [list [$region getName] [$box xMin] [$box yMin]]
      }
    }
  }
  return ""
}

# Move a grid point in a placement region to the region's own logic
# The placers keep every cell outside a region's group out of the region, so
# a window there reads only the region's cells, which may all lie to one side
# of the point. The point moves to the densest place that passes at the
# smallest distance up to spare_region_search um, with the group wholly in the
# same region, so that it joins the region's group.
proc region_point {x y} {
  global spare_region_search spare_grid_search
  set home [region_box $x $y]
  if {$home ne ""} {
    return [search_point $x $y $spare_region_search [lindex $home 0]]
  }
  return [search_point $x $y $spare_grid_search ""]
}

# Search around a point for the densest place that passes, inside the named
# region or, for an empty name, outside every region
proc search_point {x y search region} {
  global cells spare_density_window
  if {$search <= 0} {
    return ""
  }
  set reach [expr {$search + $spare_density_window}]
  set all_cells $cells
  set cells [lmap cell $all_cells {
    if {abs([lindex $cell 1] - $x) < $reach && abs([lindex $cell 2] - $y) < $reach} {set cell} else continue
  }]
  set best ""
  for {set step 1} {$step <= round(2 * $search) && $best eq ""} {incr step} {
    set radius [expr {$step / 2.0}]
    set best_density 0.0
    for {set turn 0} {$turn < 72} {incr turn} {
      set angle [expr {acos(-1) * $turn / 36.0}]
      set cx [expr {round(100 * ($x + $radius * cos($angle))) / 100.0}]
      set cy [expr {round(100 * ($y + $radius * sin($angle))) / 100.0}]
      set box [region_box $cx $cy 1]
      if {$region ne "" && ($box eq "" || [lindex $box 0] ne $region)} {
        continue
      }
      if {$region eq "" && [region_box $cx $cy] ne ""} {
        continue
      }
      if {[place_problem $cx $cy] ne ""} {
        continue
      }
      set area 0.0
      foreach cell $cells {
        lassign $cell name px py cell_area
        if {abs($px - $cx) < $spare_density_window / 2.0 && abs($py - $cy) < $spare_density_window / 2.0} {
          set area [expr {$area + $cell_area}]
        }
      }
      if {$area > $best_density} {
        set best_density $area
        set best [list $cx $cy $region]
      }
    }
  }
  set cells $all_cells
  return $best
}

# Lay out the general grid
set groups {}
set count 0
for {set row 0} {$spare_grid_pitch * ($row + 0.5) < $height} {incr row} {
  for {set column 0} {$spare_grid_pitch * ($column + 0.5) < $width} {incr column} {
    set x [expr {$spare_grid_pitch * ($column + 0.5)}]
    set y [expr {$spare_grid_pitch * ($row + 0.5)}]
    set problem [place_problem $x $y]
    if {[string match "density*" $problem]} {
      set moved [region_point $x $y]
      if {$moved ne ""} {
        lassign $moved moved_x moved_y region
        if {$region ne ""} {
          puts [format "  grid point %6.1f %6.1f (%s) moved to %.2f %.2f in region %s" $x $y $problem {*}$moved]
        } else {
          puts [format "  grid point %6.1f %6.1f (%s) moved to %.2f %.2f" $x $y $problem $moved_x $moved_y]
        }
        set x $moved_x
        set y $moved_y
        set problem ""
      }
    }
    if {$problem ne ""} {
      puts [format "  grid point %6.1f %6.1f skipped: %s" $x $y $problem]
      continue
    }
    lappend groups [list [format "g%02d" $count] general $x $y $spare_general_mix]
    incr count
  }
}
puts "Spare cells: $count grid groups"

# Add dense groups over the named units
# Each unit's cells are cut into its number of parts, in columns along its
# longer side, and a group goes to the median cell of each part.
set count 0
foreach {unit parts} $spare_dense_units {
  set members {}
  foreach cell $cells {
    if {[string match "$unit.*" [lindex $cell 0]]} {
      lappend members $cell
    }
  }
  if {[llength $members] < $parts} {
    error "Unit $unit has [llength $members] cells for $parts spare groups"
  }
  set xs [lsort -real [lmap cell $members {lindex $cell 1}]]
  set ys [lsort -real [lmap cell $members {lindex $cell 2}]]
  set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
  set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
  set columns [expr {max(1, round(sqrt($parts * $span_x / max($span_y, 1.0))))}]
  set columns [expr {min($columns, $parts)}]
  set by_x [lsort -real -index 1 $members]
  set placed 0
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $by_x] / $columns}]
    set last [expr {($column + 1) * [llength $by_x] / $columns - 1}]
    set strip [lsort -real -index 2 [lrange $by_x $first $last]]
    set rows [expr {($parts - $placed) / ($columns - $column)}]
    for {set row 0} {$row < $rows} {incr row} {
      set part_first [expr {$row * [llength $strip] / $rows}]
      set part_last [expr {($row + 1) * [llength $strip] / $rows - 1}]
      set part [lrange $strip $part_first $part_last]
      set middle [lindex $part [expr {[llength $part] / 2}]]
      set x [lindex [lsort -real [lmap cell $part {lindex $cell 1}]] [expr {[llength $part] / 2}]]
      set y [lindex $middle 2]
      lassign [inside_clearance $x $y] x y
      set problem [place_problem $x $y 0]

      # Move a group that falls by a macro field to the nearest cell of its part that is clear
      if {$problem ne "" && $spare_dense_search > 0} {
        set near {}
        foreach cell $part {
          lassign [inside_clearance [lindex $cell 1] [lindex $cell 2]] cx cy
          set distance [expr {hypot($cx - $x, $cy - $y)}]
          if {$distance <= $spare_dense_search && [place_problem $cx $cy 0] eq ""} {
            lappend near [list $distance $cx $cy]
          }
        }
        if {[llength $near] != 0} {
          lassign [lindex [lsort -real -index 0 $near] 0] distance cx cy
          puts [format "  dense group of %s at %.1f %.1f (%s) moved to %.2f %.2f" $unit $x $y $problem $cx $cy]
          set x $cx
          set y $cy
          set problem ""
        }
      }
      if {$problem ne ""} {
        error [format "Dense group of %s at %.1f %.1f: %s" $unit $x $y $problem]
      }
      lappend groups [list [format "d%02d" $count] "dense $unit" $x $y $spare_general_mix]
      incr count
      incr placed
    }
  }
}
puts "Spare cells: $count dense groups"

# Add a pair of groups for each slot
# One sits at the slot's valid register, the other at the centre of its
# deficit registers, since the two lie far apart in the L.
for {set slot 0} {$slot < $spare_slot_count} {incr slot} {
  set valid {}
  set deficit {}
  foreach cell $cells {
    set name [lindex $cell 0]
    if {[regexp "^$spare_slot_valid_pattern\$" [string map {\\ {}} $name] -> index] && $index == $slot} {
      lappend valid $cell
    } elseif {[regexp "^$spare_slot_deficit_pattern\$" [string map {\\ {}} $name] -> index] && $index == $slot} {
      lappend deficit $cell
    }
  }
  if {[llength $valid] != 1 || [llength $deficit] == 0} {
    error "Slot $slot: [llength $valid] valid registers and [llength $deficit] deficit registers"
  }
  lassign [lindex $valid 0] name x y
  lappend groups [list [format "s%02dv" $slot] "slot valid" $x $y $spare_slot_valid_mix]
  set x [expr {[tcl::mathop::+ {*}[lmap cell $deficit {lindex $cell 1}]] / [llength $deficit]}]
  set y [expr {[tcl::mathop::+ {*}[lmap cell $deficit {lindex $cell 2}]] / [llength $deficit]}]
  lappend groups [list [format "s%02dd" $slot] "slot deficit" $x $y $spare_slot_deficit_mix]
}

# Find the row under a point
proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]} {
      return $row
    }
  }
  error "No row at y = $y"
}

# Find the SE net of the working scan flop nearest a point
proc nearest_scan_enable {x y} {
  global working_flops
  set best ""
  set best_distance 1e9
  foreach entry $working_flops {
    lassign $entry net fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set working_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend working_flops [list [[$inst findITerm SE] getNet] [micron [$box xMin]] [micron [$box yMin]]]
  }
}
set clock_net [$block findNet $spare_clock_net]
if {$clock_net eq "NULL"} {
  error "No clock net $spare_clock_net"
}

# Insert the groups
# Cells of a group go side by side on two rows from the group's place, tied
# low through the group's own tie cell; detailed placement legalizes them.
file mkdir $build_dir/spares
set listing [open $build_dir/spares/groups.txt w]
puts $listing "# group kind x_um y_um cells, written by the spare stage"
set totals [dict create]
foreach group $groups {
  lassign $group name kind x y mix
  set tie [odb::dbInst_create $block [$db findMaster $spare_master(tie)] "${spare_prefix}_${name}_tie"]
  set tie_net [odb::dbNet_create $block "${spare_prefix}_${name}_tie_lo"]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {spare_kind number} $mix {
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $spare_master($spare_kind)] "${spare_prefix}_${name}_${spare_kind}_$index"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch -- [$mterm getName] {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect [nearest_scan_enable $x $y]}
          SI {}
          default {$iterm connect $tie_net}
        }
      }
      lappend members $inst
      dict incr totals $spare_kind
    }
  }
  dict incr totals tie

  # Lay the group out on two rows
  set widths [lmap inst $members {micron [[$inst getMaster] getWidth]}]
  set half_width [expr {[tcl::mathop::+ {*}$widths] / 4.0}]
  set base_row [row_at $y]
  set row_height [micron [[$base_row getBBox] dy]]
  set cursor [expr {$x - $half_width}]
  set line 0
  foreach inst $members width $widths {
    if {$line == 0 && $cursor + $width > $x + $half_width + 0.6} {
      set line 1
      set cursor [expr {$x - $half_width}]
    }
    set row [row_at [expr {$y + $line * $row_height}]]
    set site [micron [[$row getSite] getWidth]]
    set origin_x [expr {$site * round($cursor / $site)}]
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $origin_x] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }

  # Join the group of a placement region that holds the whole group
  # The placers keep every cell outside a region's group out of the region,
  # so detailed placement would push the spares out over its edge.
  if {$spare_join_regions} {
    set x0 [dbu [expr {$x - $spare_group_half_width}]]
    set x1 [dbu [expr {$x + $spare_group_half_width}]]
    set y0 [dbu [expr {$y - $spare_group_half_height}]]
    set y1 [dbu [expr {$y + $spare_group_half_height}]]
    foreach region [$block getRegions] {
      set inside 0
      foreach box [$region getBoundaries] {
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
          set inside 1
        }
      }
      if {$inside} {
        set region_group [lindex [$region getGroups] 0]
        foreach inst $members {
          $region_group addInst $inst
        }
        puts [format "  group %s at %.1f %.1f joins region %s" $name $x $y [$region getName]]
      }
    }
  }

  # Keep repair off the spare gates and their ties
  # Spare flops stay free, because the clock tree builder stops on a
  # dont_touch sink and must take them as ordinary leaves.
  foreach inst $members {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1

  puts $listing [format "%s %s %.2f %.2f %s" $name [string map {" " _} $kind] $x $y [lmap inst $members {$inst getName}]]
}
close $listing
global_connect

set total [tcl::mathop::+ {*}[dict values $totals]]
puts "Spare cells: [llength $groups] groups, $total cells"
dict for {spare_kind number} $totals {
  puts [format "  %-6s %-22s %5d" $spare_kind $spare_master($spare_kind) $number]
}
