# Detailed routing that keeps held nets' wires as they were

# Read a net's wire as a list of paths, points, vias, patches and rules
proc wire_ops {net} {
  set ops {}
  if {[$net getWire] eq "NULL"} {
    return $ops
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]}
      4 {lappend ops [list point {*}[$decoder getPoint]]}
      7 {lappend ops [list techvia [[$decoder getTechVia] getName]]}
      8 {lappend ops [list rect {*}[$decoder getRect]]}
      11 {lappend ops [list rule [$decoder getRule]]}
      default {error "ECO: opcode $op in the wire of [$net getName] is not handled"}
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $ops
}

# Write a net's wire again from such a list
proc put_ops {net ops} {
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::new_dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    switch [lindex $op 0] {
      path {
        set layer [$tech findLayer [lindex $op 1]]
        set next [lindex $ops [expr {$index + 1}]]
        if {[lindex $next 0] eq "rule"} {
          $encoder newPath $layer [lindex $op 2] [lindex $next 1]
          incr index
        } else {
          $encoder newPath $layer [lindex $op 2]
        }
      }
      point {$encoder addPoint [lindex $op 1] [lindex $op 2]}
      techvia {$encoder addTechVia [$tech findVia [lindex $op 1]]}
      rect {$encoder addRect {*}[lrange $op 1 4]}
      rule {error "ECO: a rule without its path in [$net getName]"}
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# Give a net's wire a short signature, to see which nets a route changed
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire count] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Route, and put back any held net that the router moved
# The signal nets that the route changed inside a moved net's box lose their
# wires and are routed again around the restored one. The route command is
# the hook ECO1_ROUTE_TCL where one is given.
proc route_holding {held_nets stage_dir} {
  global drc_report min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  array set saved {}
  foreach name $held_nets {
    set saved($name) [wire_ops [$block findNet $name]]
  }
  array set before {}
  foreach net [$block getNets] {
    set before([$net getName]) [wire_signature $net]
  }
  for {set round 1} {$round <= 4} {incr round} {
    set drc_report $stage_dir/drc.rpt
    if {[info exists ::env(ECO1_ROUTE_TCL)] && $::env(ECO1_ROUTE_TCL) ne ""} {
      run_hook ECO1_ROUTE_TCL
    } else {
      detailed_route -output_drc $drc_report \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    }
    set moved {}
    foreach name $held_nets {
      if {[wire_ops [$block findNet $name]] ne $saved($name)} {
        lappend moved $name
      }
    }
    puts "ECO: route round $round moved [llength $moved] held nets ([join $moved { }])"
    if {[llength $moved] == 0} {
      return
    }
    set boxes {}
    foreach name $moved {
      set net [$block findNet $name]
      set box [[$net getWire] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      put_ops $net $saved($name)
      set box [[$net getWire] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set ripped 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {[info exists saved($name)] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      if {[info exists before($name)] && [wire_signature $net] eq $before($name)} {
        continue
      }
      set box [[$net getWire] getBBox]
      foreach area $boxes {
        lassign $area x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          odb::dbWire_destroy [$net getWire]
          incr ripped
          break
        }
      }
    }
    puts "ECO: held nets put back, $ripped signal nets routed again around them"
  }
  error "ECO: the router still moves held nets after 4 rounds"
}

# Cover the low wires of every clock net with placement blockages
# A new cell under a clock net's wire on M1 or M2 can be reached only on that
# wire's track, and the router then moves the clock net to make way.
proc block_clock_wires {} {
  set block [ord::get_db_block]
  set margin [dbu 0.1]
  set blockages {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set layer ""
    set last ""
    foreach op [wire_ops $net] {
      switch [lindex $op 0] {
        path {
          set layer [lindex $op 1]
          set last ""
        }
        point {
          lassign [lrange $op 1 2] x y
          if {$layer in {M1 M2} && $last ne ""} {
            lassign $last last_x last_y
            lappend blockages [odb::dbBlockage_create $block [expr {min($x, $last_x) - $margin}] \
              [expr {min($y, $last_y) - $margin}] [expr {max($x, $last_x) + $margin}] [expr {max($y, $last_y) + $margin}]]
          }
          set last [list $x $y]
        }
        rect {
          if {$layer in {M1 M2} && $last ne ""} {
            lassign $last last_x last_y
            lassign [lrange $op 1 4] x1 y1 x2 y2
            lappend blockages [odb::dbBlockage_create $block [expr {$last_x + $x1 - $margin}] [expr {$last_y + $y1 - $margin}] \
              [expr {$last_x + $x2 + $margin}] [expr {$last_y + $y2 + $margin}]]
          }
        }
      }
    }
  }
  return $blockages
}
