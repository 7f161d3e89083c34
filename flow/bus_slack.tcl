# Slack and layers of the corner buses

source flow/open.tcl
set_thread_count 4

# Read the routed design with its corners and parasitics
load_corners final
set ::clock_tree_built 1
read_constraints
set spef $build_dir/views/rpe.spef
if {[info exists ::env(BUS_SLACK_SPEF)]} {
  set spef $::env(BUS_SLACK_SPEF)
}
read_spef $spef
source flow/regions.tcl

set report_file $build_dir/final/bus_slack.txt
if {[info exists ::env(BUS_SLACK_REPORT)]} {
  set report_file $::env(BUS_SLACK_REPORT)
}
set report [open $report_file w]

# Print a line to the log and the report
proc note {line} {
  global report
  puts $line
  puts $report $line
}

# Registers and macros whose names match any of the patterns, less those that match skip
proc registers {patterns {skip ""}} {
  set block [ord::get_db_block]
  set found {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set name [get_full_name $cell]
      if {$skip ne "" && [string match $skip $name]} {
        continue
      }
      set master [[$block findInst $name] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend found $cell
      }
    }
  }
  if {$found eq {}} {
    error "No register matches $patterns"
  }
  return $found
}

# Timed inputs of registers and macros, clocks and scan left out
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {![string match -nocase {*clk*} [get_property $pin lib_pin_name]] &&
        [get_property $pin lib_pin_name] ni {SI SE}} {
      lappend pins $pin
    }
  }
  return $pins
}

# Centre and extent of a set of cells in um, with the region of the centre
proc place_of {cells} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach cell $cells {
    set box [[$block findInst [get_full_name $cell]] getBBox]
    lappend xs [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set region [region_of $x $y]
  if {$region eq ""} {
    set region "outside the regions"
  }
  return [format "(%.1f, %.1f) %s, x %.1f to %.1f, y %.1f to %.1f" $x $y $region \
            [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# Repeaters and the station's own gates carry a bus without changing it
proc carries {cell} {
  return [expr {[string match {*u_station_*} [get_full_name $cell]] ||
                [string match {BUF*} [get_property $cell ref_name]] ||
                [string match {INV*} [get_property $cell ref_name]] ||
                [string match {HB*} [get_property $cell ref_name]]}]
}

# Nets of a path that leave its start register or enter its end register
# through repeaters alone: the wire of the bus, without the logic at either end
proc transport_nets {path side} {
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [list [get_cells -of_objects $pin] [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  set nets {}
  if {$side in {start both}} {
    lappend nets [lindex $drivers 0 1]
    foreach driver [lrange $drivers 1 end] {
      lassign $driver cell net
      if {![carries $cell]} {
        break
      }
      lappend nets $net
    }
  }
  if {$side in {end both}} {
    foreach driver [lreverse $drivers] {
      lassign $driver cell net
      lappend nets $net
      if {![carries $cell]} {
        break
      }
    }
  }
  return $nets
}

# Routed length of nets by layer, vias left out
proc layer_lengths {nets} {
  set block [ord::get_db_block]
  set lengths [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set dx [$shape getDX]
      set dy [$shape getDY]
      dict incr lengths [[$shape getTechLayer] getName] [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
  return $lengths
}

# Format layer lengths as a total and a share of each layer
proc layer_shares {lengths} {
  set total 0
  dict for {layer length} $lengths {
    incr total $length
  }
  if {$total == 0} {
    error "The bus has no routed wire"
  }
  set line [format "%.1f um:" [micron $total]]
  foreach layer [lsort [dict keys $lengths]] {
    append line [format " %s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}]]
  }
  return $line
}

# Time one stage and collect the bus wire at the station end (start, end or both)
proc report_stage {label from to side} {
  global bus_nets
  set setup [find_timing_paths -from $from -to $to -path_delay max -scenes slow \
               -group_path_count 100000 -endpoint_path_count 1]
  set hold [find_timing_paths -from $from -to $to -path_delay min -scenes fast \
              -group_path_count 100000 -endpoint_path_count 1]
  if {$setup eq {} || $hold eq {}} {
    error "Stage $label has no timed path"
  }

  # Find the worst of each side
  set worst_setup [lindex $setup 0]
  foreach path $setup {
    if {[get_property $path slack] < [get_property $worst_setup slack]} {
      set worst_setup $path
    }
  }
  set worst_hold [lindex $hold 0]
  foreach path $hold {
    if {[get_property $path slack] < [get_property $worst_hold slack]} {
      set worst_hold $path
    }
  }

  # Gather the bus wires and both ends of the setup paths
  set nets [dict create]
  set starts [dict create]
  set ends [dict create]
  foreach path $setup {
    foreach net [transport_nets $path $side] {
      dict set nets $net 1
      dict set bus_nets $net 1
    }
    set start [get_cells -of_objects [get_property $path startpoint]]
    set end [get_cells -of_objects [get_property $path endpoint]]
    dict set starts [get_full_name $start] $start
    dict set ends [get_full_name $end] $end
  }

  note [format "  stage %s: %d endpoints" $label [llength $setup]]
  note [format "    setup SS worst %+.1f ps, from %s to %s" [get_property $worst_setup slack] \
          [get_full_name [get_property $worst_setup startpoint]] [get_full_name [get_property $worst_setup endpoint]]]
  note [format "    hold FF worst %+.1f ps, from %s to %s" [get_property $worst_hold slack] \
          [get_full_name [get_property $worst_hold startpoint]] [get_full_name [get_property $worst_hold endpoint]]]
  note "    starts at [place_of [dict values $starts]]"
  note "    ends at [place_of [dict values $ends]]"
  note "    wire [layer_shares [layer_lengths [dict keys $nets]]]"
}

# Buses: name, source units, stations in order, sink units
set buses {
  cts      {u_ingress.*}                            {u_station_cts_0}                              {u_send_engine.u_pipe.*}
  window   {u_send_engine.u_grant_queue.*}          {u_send_engine.u_grant_queue.u_station_window_0} {u_send_engine.u_segmenter.*}
  ctsout   {u_receive.*}                            {u_station_ctsout_0}                           {u_cts_egress.*}
  cmd      {u_command.*}                            {u_station_cmd_0}                              {u_receive.*}
  send     {u_command.*}                            {}                                             {u_send_engine.u_pipe.*}
  cpl      {u_send_engine.u_pipe.* u_completion_link.*} {u_station_cpl_0}                          {u_completion.*}
  cfg      {u_config.*}                             {u_station_cfg_0}                              {u_send_engine.*}
  put      {u_send_engine.u_segmenter.*}            {u_send_engine.u_egress.u_station_put_0}       {u_send_engine.u_egress.*}
}

note "Bus slack and layers of $build_dir/final/rpe.odb with $spef"
note "Setup at the slow corner, hold at the fast one, in ps"
foreach {bus sources stations sinks} $buses {
  note "bus $bus"
  set bus_nets [dict create]

  # Time each hop from the source through the stations to the sink
  set from [registers $sources "*u_station_*"]
  set from_label [lindex $sources 0]
  set side end
  foreach station $stations {
    set cells [registers [list $station.*]]
    note [format "  station %s: %d registers at %s" $station [llength $cells] [place_of $cells]]
    report_stage "$from_label -> $station" $from [data_pins $cells] $side
    set from $cells
    set from_label $station
    set side start
  }

  # Take the wire at both ends of a bus without a station
  if {$stations eq {}} {
    set side both
  }
  report_stage "$from_label -> [lindex $sinks 0]" $from [data_pins [registers $sinks "*u_station_*"]] $side

  note "  bus wire [layer_shares [layer_lengths [dict keys $bus_nets]]]"
}

close $report
puts "Wrote $report_file"
