# Grant queue read stage in its street

# The grant queue's SRAMs face each other across a street, and their read
# data feeds a tree of selects and the data_window registers. Placed east of
# the column, that stage pulls the read data of the south bank through the
# bank gap, whose east mouth overflowed in every build of run R025. The
# stage is held in the street instead, where every read-data pin lies.
set block [ord::get_db_block]

lassign [macro_box "*$grant_queue_macros*"] queue_west queue_south queue_east queue_north

# Close the channel west of the grant queue
# Centring the grant queue below the inner corner leaves a channel of about
# 7 um between it and the offset map. Logic placed there can leave it only
# through the bank gaps and past the column's north end, and with 1,600 to
# 1,900 cells in it the grade overflowed at both. A soft blockage keeps it
# for repair cells, like the streets.
if {$grant_queue_close_west_channel} {
  set channel_west 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [micron [$box xMax]] < $queue_west && [micron [$box yMin]] < $queue_north} {
      set channel_west [expr {max($channel_west, [micron [$box xMax]])}]
    }
  }
  set blockage [odb::dbBlockage_create $block [dbu $channel_west] [dbu $queue_south] [dbu $queue_west] [dbu $queue_north]]
  $blockage setSoft
  puts [format "Channel %.3f to %.3f west of the grant queue: soft blockage" $channel_west $queue_west]
}

if {!$grant_queue_read_in_street} {
  return
}

# Find the street between the grant queue's columns
set street {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set x0 [micron [$box xMin]]
  set x1 [micron [$box xMax]]
  if {[$blockage isSoft] && $x0 > $queue_west && $x1 < $queue_east} {
    set street [list $x0 [micron [$box yMin]] $x1 [micron [$box yMax]]]
    odb::dbBlockage_destroy $blockage
    puts [format "Grant queue street %.3f to %.3f: soft blockage taken off" $x0 $x1]
  }
}
if {$street eq {}} {
  error "No soft blockage in the grant queue's street"
}

# Trace the read stage from the SRAMs' read-data pins to the first registers
set stage {}
set front {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match "*$grant_queue_macros*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match $grant_queue_read_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
}
array set seen {}
set registers 0
while {[llength $front] > 0} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [info exists seen([$inst getName])]} {
      continue
    }
    set seen([$inst getName]) 1
    lappend stage $inst
    if {[[$inst getMaster] isSequential]} {
      incr registers
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
}
puts "Grant queue read stage: [llength $stage] cells, $registers registers"
if {$registers == 0} {
  error "The grant queue's read data reaches no register"
}

# Hold the stage in the street's rows
lassign $street x0 y0 x1 y1
set region [odb::dbRegion_create $block grant_queue_read]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu [expr {$x0 + $macro_halo_x}]] [dbu $y0] [dbu [expr {$x1 - $macro_halo_x}]] [dbu $y1]
set group [odb::dbGroup_create $region grant_queue_read]
foreach inst $stage {
  $group addInst $inst
}
