# Floorplan regions

set block [ord::get_db_block]
read_outline

# Bounding box of the macros that match a pattern
proc macro_box {pattern} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set b [$inst getBBox]
      set edges [list [micron [$b xMin]] [micron [$b yMin]] [micron [$b xMax]] [micron [$b yMax]]]
      if {$box eq {}} {
        set box $edges
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
          [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
      }
    }
  }
  if {$box eq {}} {
    error "No macro matches $pattern"
  }
  return $box
}

# Regions of the architecture's floorplan table, as lists of boxes
set strip_east [expr {[lindex [macro_box "*sc_bank*"] 2] + $macro_halo_x}]
lassign [macro_box "*gq_ram*"] gq_west gq_south gq_east gq_north
set below_west [expr {$gq_west - $macro_back_gap / 2.0}]
set below_east [expr {$gq_east + $macro_halo_x}]
set below_top [expr {$gq_north + $macro_halo_y}]
set hub_top [expr {$corner_y + $hub_depth}]
set north_bottom [expr {$height - $north_band}]

set regions [list \
  "West edge" [list [list 0 0 $strip_east $height]] \
  "South arm, west of centre" [list [list $strip_east 0 $below_west $corner_y]] \
  "South arm, below the inner corner" [list [list $below_west 0 $below_east $below_top]] \
  "Inner corner" [list [list $below_west $below_top $below_east $corner_y] [list $below_west $corner_y $corner_x $hub_top]] \
  "South-east" [list [list $below_east 0 $width $corner_y]] \
  "West arm, middle and east" [list [list $strip_east $corner_y $below_west $north_bottom] [list $below_west $hub_top $corner_x $north_bottom]] \
  "West arm, north" [list [list $strip_east $north_bottom $corner_x $height]]]

# Find the region that holds a point
proc region_of {x y} {
  global regions
  foreach {name boxes} $regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $name
      }
    }
  }
  return ""
}
