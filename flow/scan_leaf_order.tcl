# Scan chain order by clock leaf

# Each chain keeps its flops and its two halves from the stitch. Within a half
# the flops of one leaf net follow one another, and the leaves follow the mean
# position of their flops along the half's direction. A link between leaves
# still pays for the clock path the two flops do not share, but there is one
# such link for each leaf in a half, not one for each change of leaf along x.

set block [ord::get_db_block]
set stitch_record $build_dir/scan_stitch/chains.txt
set leaf_record $build_dir/clock_tree/chains.txt

# Read the stitch record
set chain_flops [dict create]
set reader [open $stitch_record]
while {[gets $reader line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    error "Cannot read $stitch_record: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Scan flop $name of chain $chain is not in the design"
  }
  dict lappend chain_flops $chain $inst
}
close $reader

# Give the net on a flop's QN, made if the pin is open
proc flop_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_out"]
    $iterm connect $net
  }
  return $net
}

# Order one half by leaf, then along the half
proc leaf_order {half direction} {
  set sum [dict create]
  set count [dict create]
  set keyed {}
  foreach inst $half {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict incr count $leaf
    dict set sum $leaf [expr {[dict exists $sum $leaf] ? [dict get $sum $leaf] + $x : $x}]
    lappend keyed [list $inst $x $leaf]
  }
  set sign [expr {$direction eq "increasing" ? 1 : -1}]
  set keyed [lmap item $keyed {
    lassign $item inst x leaf
    list $inst [expr {$sign * $x}] $leaf [expr {$sign * double([dict get $sum $leaf]) / [dict get $count $leaf]}]
  }]
  # Sort by the least significant key first; lsort keeps the order of equal keys
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -real -index 3 $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

# Count the links whose two flops lie on different leaf nets
proc leaf_changes {order} {
  set changes 0
  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Note the cells other than flops that drive a scan input, which repair may
# have put on a flop's output; those left without a load are removed below
set link_drivers {}
dict for {chain flops} $chain_flops {
  foreach inst [lrange $flops 1 end] {
    foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && ![string match SDFH* [[$driver getMaster] getName]]} {
        lappend link_drivers $driver
      }
    }
  }
}

file mkdir $build_dir/clock_tree
set writer [open $leaf_record w]
puts $writer "# chain position flop, from scan_in to scan_out, ordered by clock leaf"
set before 0
set after 0
dict for {chain flops} $chain_flops {
  set half [expr {[llength $flops] / 2}]
  set outbound [lrange $flops 0 [expr {$half - 1}]]
  set inbound [lrange $flops $half end]
  set order [concat [leaf_order $outbound increasing] [leaf_order $inbound decreasing]]
  incr before [leaf_changes $flops]
  incr after [leaf_changes $order]

  # Find the chain's head net and the pin that takes its tail
  # The head is whatever drives the first flop's scan input, the port or its
  # buffer. The tail is every load of the last flop's output that the
  # functional design does not use: the scan_out port or its buffer.
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail_net [flop_output_net [lindex $flops end]]
  set tail_iterms {}
  set tail_bterms {}
  foreach iterm [$tail_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $flops $inst] < 0 && [$iterm isInputSignal]} {
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] && [regexp {^BUF} $master]} {
        lappend tail_iterms $iterm
      }
    }
  }
  foreach bterm [$tail_net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} {
      lappend tail_bterms $bterm
    }
  }

  # Follow the buffers that repair put between the last flop and the port
  # The port's buffer or the port then lies behind one of them, up to three deep.
  set reached [list $tail_net]
  for {set depth 0} {$depth < 3 && [llength $tail_iterms] + [llength $tail_bterms] == 0} {incr depth} {
    set next_nets {}
    foreach net $reached {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [lsearch -exact $flops $inst] >= 0 || [$inst isDoNotTouch]
            || ![regexp {^BUF} [[$inst getMaster] getName]]} {
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next_nets [$out getNet]
          }
        }
      }
    }
    foreach net $next_nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst isDoNotTouch] && [regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend tail_iterms $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          lappend tail_bterms $bterm
        }
      }
    }
    set reached $next_nets
  }
  if {[llength $tail_iterms] + [llength $tail_bterms] != 1} {
    error "Chain $chain: cannot find the single load of scan_out on [$tail_net getName]"
  }

  # Link the head, the flops in their new order and the tail
  set previous $head
  set position 0
  foreach inst $order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [flop_output_net $inst]
    puts $writer "$chain $position [$inst getName]"
    incr position
  }
  # Clear the port buffer's dont_touch for the move, and set it again
  foreach iterm $tail_iterms {
    set buffer [$iterm getInst]
    $buffer setDoNotTouch 0
    $iterm disconnect
    $iterm connect $previous
    $buffer setDoNotTouch 1
  }
  foreach bterm $tail_bterms {
    $bterm disconnect
    $bterm connect $previous
  }
}
close $writer
puts "Scan leaf order: $before links between leaf nets before, $after after, record $leaf_record"

# Remove the link drivers that the new order left without a load
set removed 0
foreach driver [lsort -unique $link_drivers] {
  set loads 0
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
}
puts "Scan leaf order: [llength [lsort -unique $link_drivers]] cells drove a link, $removed removed"

# Drop the QN nets that the new order left without a load
foreach net [$block getNets] {
  if {[string match "*.scan_out" [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    odb::dbNet_destroy $net
  }
}
