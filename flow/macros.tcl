# Macro placement

source flow/open.tcl
load_stage floorplan

set block [ord::get_db_block]
read_outline
set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
set core_top [micron [$core yMax]]
set master [[ord::get_db] findMaster $macro_master]
set macro_width [micron [$master getWidth]]
set macro_height [micron [$master getHeight]]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find one macro by the pattern of its wrapper
proc find_macro {pattern} {
  global macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Place one macro and keep it there
proc put_macro {label pattern x y orientation} {
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-4s %-48s %8.3f %8.3f %s" $label [$inst getName] $x $y $orientation]
}

# Column pair facing across a street: the west column is mirrored so
# that its pins face east, the east column keeps its pins on the west
proc column_pair {west_x} {
  global macro_width macro_street macro_grid_x
  set east_x [snap_up [expr {$west_x + $macro_width + $macro_street}] $macro_grid_x]
  return [list $west_x $east_x]
}

# Cover a street with a soft blockage so that only repair cells go in
proc soft_street {west_x east_x bottom top} {
  global macro_width
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block [dbu [expr {$west_x + $macro_width}]] [dbu $bottom] \
    [dbu $east_x] [dbu $top]]
  $blockage setSoft
  puts [format "  street %8.3f to %8.3f, %7.3f to %7.3f, soft blockage" \
    [expr {$west_x + $macro_width}] $east_x $bottom $top]
}

puts "Macro placement"

# Send contexts along the west edge, one bank per row over the full height
lassign [column_pair [snap_up $core_left $macro_grid_x]] sc_west sc_east
set sc_bottom [snap_up $core_bottom $macro_grid_y]
set sc_top [snap_down [expr {$core_top - $macro_height}] $macro_grid_y]
for {set bank 0} {$bank < 4} {incr bank} {
  set y [snap_down [expr {$sc_bottom + $bank * ($sc_top - $sc_bottom) / 3.0}] $macro_grid_y]
  put_macro SC[expr {2 * $bank}] "*sc_bank${bank}_half0\[./\]*" $sc_west $y MY
  put_macro SC[expr {2 * $bank + 1}] "*sc_bank${bank}_half1\[./\]*" $sc_east $y R0
  soft_street $sc_west $sc_east $y [expr {$y + $macro_height}]
}
set strip_east [expr {$sc_east + $macro_width}]

# Row banks of the south-arm pairs, flush with the south edge
set bank0_y [snap_up $core_bottom $macro_grid_y]
set bank1_y [snap_up [expr {$bank0_y + $macro_height + $macro_bank_gap}] $macro_grid_y]
set pair_top [expr {$bank1_y + $macro_height}]

# Receive contexts west of centre, past a logic column
lassign [column_pair [snap_up [expr {$strip_east + $macro_logic_gap}] $macro_grid_x]] rc_west rc_east
foreach bank {0 1} y [list $bank0_y $bank1_y] {
  put_macro RC[expr {2 * $bank}] "*rc_bank${bank}_half0\[./\]*" $rc_west $y MY
  put_macro RC[expr {2 * $bank + 1}] "*rc_bank${bank}_half1\[./\]*" $rc_east $y R0
}
soft_street $rc_west $rc_east $bank0_y $pair_top

# Offset map back to back with the receive contexts; buffer 0 and 1 of a
# context range share a row
lassign [column_pair [snap_up [expr {$rc_east + $macro_width + $macro_back_gap}] $macro_grid_x]] om_west om_east
foreach row {0 1} y [list $bank0_y $bank1_y] {
  put_macro OM$row "*om_ram${row}\[./\]*" $om_west $y MY
  put_macro OM[expr {$row + 2}] "*om_ram[expr {$row + 2}]\[./\]*" $om_east $y R0
}
soft_street $om_west $om_east $bank0_y $pair_top

# Grant queue centred below the inner corner, east of the offset map
set pair_width [expr {2 * $macro_width + $macro_street}]
set gq_west [snap_down [expr {$corner_x - $pair_width / 2.0}] $macro_grid_x]
set gq_least [snap_up [expr {$om_east + $macro_width + $macro_back_gap}] $macro_grid_x]
if {$gq_west < $gq_least} {
  puts [format "  grant queue moved %.3f um east to clear the offset map" [expr {$gq_least - $gq_west}]]
  set gq_west $gq_least
}
lassign [column_pair $gq_west] gq_west gq_east
foreach row {0 1} y [list $bank0_y $bank1_y] {
  put_macro GQ[expr {2 * $row}] "*gq_ram[expr {2 * $row}]\[./\]*" $gq_west $y MY
  put_macro GQ[expr {2 * $row + 1}] "*gq_ram[expr {2 * $row + 1}]\[./\]*" $gq_east $y R0
}
soft_street $gq_west $gq_east $bank0_y $pair_top

# Every macro must be placed by now
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    error "Macro [$inst getName] was matched by no pattern"
  }
}

# Cut rows under the macros and their halos
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

run_hook POST_MACRO_PLACE_TCL
save_stage macros
