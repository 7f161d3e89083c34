# Scan chain stitching

source flow/open.tcl
load_stage global_place

set block [ord::get_db_block]

# Gather the scan flops at their placed centres, with their clock nets
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_name [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock_name]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "Only $flop_count scan flops for $scan_chain_count chains"
}
puts "Scan stitching: $flop_count flops in $scan_chain_count chains"

# Find or make the net of a port
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Find or make the net on a flop's output
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_out"]
    $iterm connect $net
  }
  return $net
}

# Cut the tie that holds a scan output low, then drive it from the chain
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    odb::dbNet_destroy $old_net
  }
  $bterm connect $net
}

# Order one half band along x, east or west
# With a clock window, the flops of each window that share a clock net follow
# one another, so that a link seldom joins a gated flop to one on another
# clock gate or on the main tree. Hold repair must otherwise pad such a link
# for the derated clock path that the two flops do not share.
proc order_half {half direction} {
  global scan_clock_window
  set order [lsort -integer -$direction -index 1 $half]
  if {$scan_clock_window <= 0} {
    return $order
  }
  set window [dbu $scan_clock_window]
  set keyed {}
  foreach entry $order {
    set bucket [expr {[lindex $entry 1] / $window}]
    set group "$bucket [lindex $entry 3]"
    if {![info exists group_x($group)]} {
      set group_x($group) [llength $keyed]
    }
    lappend keyed [list $bucket $group_x($group) $entry]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -$direction -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# Cut the flops into equal bands by height; each chain runs east along the
# lower half of its band and back west along the upper half, so that both
# of its ends lie by its ports on the west edge
set flops [lsort -integer -index 2 $flops]
file mkdir $build_dir/scan_stitch
set report [open $build_dir/scan_stitch/chains.txt w]
puts $report "# chain position flop, from scan_in to scan_out"
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set stop [expr {($chain + 1) * $flop_count / $scan_chain_count}]
  set band [lrange $flops $start [expr {$stop - 1}]]
  set half [expr {[llength $band] / 2}]
  set outbound [order_half [lrange $band 0 [expr {$half - 1}]] increasing]
  set inbound [order_half [lrange $band $half end] decreasing]
  set order [concat $outbound $inbound]

  # Link scan_in, the flops in order, and scan_out
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $report "$chain $position [$inst getName]"
    incr position
  }
  drive_port "scan_out\[$chain\]" $previous

  puts [format "  chain %2d: %5d flops" $chain [llength $order]]
  set start $stop
}
close $report

# No scan flop may be left with an open scan input
foreach entry $flops {
  if {[[[lindex $entry 0] findITerm SI] getNet] eq "NULL"} {
    error "Scan flop [[lindex $entry 0] getName] is on no chain"
  }
}

run_hook POST_SCAN_STITCH_TCL
save_stage scan_stitch
