# Wire delay of the corner buses

source flow/open.tcl
set_thread_count 4

set stage place
if {[info exists ::env(WIRE_DELAY_STAGE)]} {
  set stage $::env(WIRE_DELAY_STAGE)
}

# Read the placed design with the placer's estimate, or the routed one with its SPEF
if {$stage eq "place"} {
  load_stage place
  read_constraints
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
  set scene_option {}
  set parasitics "the placement estimate"
} elseif {$stage eq "final"} {
  load_corners final
  set ::clock_tree_built 1
  read_constraints
  set spef $build_dir/views/rpe.spef
  if {[info exists ::env(WIRE_DELAY_SPEF)]} {
    set spef $::env(WIRE_DELAY_SPEF)
  }
  read_spef $spef
  set scene_option {-scenes slow}
  set parasitics $spef
} else {
  error "WIRE_DELAY_STAGE must be place or final, not $stage"
}

set report_file $build_dir/$stage/wire_delay.txt
set report [open $report_file w]

# Print a line to the log and the report
proc note {line} {
  global report
  puts $line
  puts $report $line
}

# Registers and macros of a set of instance patterns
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

# Data inputs of registers and macros, clocks and scan left out
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {![string match -nocase {*clk*} $name] && $name ni {SI SE}} {
      lappend pins $pin
    }
  }
  return $pins
}

# Placed location of a pin in um
proc pin_xy {pin} {
  set block [ord::get_db_block]
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [micron $x] [micron $y]]
}

# Buffers and inverters repeat a wire, but a hold buffer adds delay on purpose
proc is_repeater {cell} {
  return [expr {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] &&
                ![string match hold* [get_full_name $cell]]}]
}

# Setup paths of one stage, each with its length and its gates
# Delay runs from the driving register's output to the sink pin. Each gate
# that is not a repeater is kept as its cell and arc delay, to be taken off.
proc measure_stage {bus from to} {
  global scene_option paths_found min_distance
  set paths [find_timing_paths -from $from -to $to -path_delay max {*}$scene_option \
               -group_path_count 100000 -endpoint_path_count 1]
  if {$paths eq {}} {
    error "Bus $bus has no timed path"
  }
  foreach path $paths {
    set driver {}
    set outputs {}
    set gates {}
    set repeaters 0
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        if {$driver eq {}} {
          set driver [list $pin $arrival]
        } else {
          set cell [get_cells -of_objects $pin]
          if {[is_repeater $cell]} {
            incr repeaters
          } else {
            lappend gates [list [get_property $cell ref_name] [expr {$arrival - $previous}]]
          }
        }
        lappend outputs $pin
      }
      set previous $arrival
    }
    lassign $driver driver_pin driver_arrival
    set sink_pin [get_property $path endpoint]
    lassign [pin_xy $driver_pin] x0 y0
    lassign [pin_xy $sink_pin] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]

    # Find the largest fanout on a long path, scan inputs aside
    set fanout 0
    if {$distance > $min_distance} {
      foreach pin $outputs {
        set loads 0
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          if {[get_property $load lib_pin_name] ne "SI"} {
            incr loads
          }
        }
        set fanout [expr {max($fanout, $loads)}]
      }
    }
    lappend paths_found [list $bus [get_full_name $driver_pin] [get_full_name $sink_pin] $distance \
                           [expr {[get_property $path arrival] - $driver_arrival}] $gates $repeaters $fanout]
  }
}

# Median of a list of numbers
proc median {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  if {$n % 2} {
    return [lindex $sorted [expr {$n / 2}]]
  }
  return [expr {([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
}

# Print the median, the range and the ratio of sums of a set of samples
proc summarize {label selected} {
  set rates {}
  set distance 0.0
  set delay 0.0
  foreach sample $selected {
    lassign $sample bus length wire
    lappend rates [expr {$wire / $length}]
    set distance [expr {$distance + $length}]
    set delay [expr {$delay + $wire}]
  }
  note [format "%s: %d paths, median %.3f ps/um, %.3f to %.3f, total %.1f ps over %.1f um is %.3f ps/um" \
          $label [llength $selected] [median $rates] [tcl::mathfunc::min {*}$rates] \
          [tcl::mathfunc::max {*}$rates] $delay $distance [expr {$delay / $distance}]]
}

# Corner buses: name, source units, station, sink units
set buses {
  cts      {u_ingress.*}                    u_station_cts_0                                 {u_send_engine.u_pipe.*}
  window   {u_send_engine.u_grant_queue.*}  u_send_engine.u_grant_queue.u_station_window_0  {u_send_engine.u_segmenter.*}
  ctsout   {u_receive.*}                    u_station_ctsout_0                              {u_cts_egress.*}
  cmd      {u_command.*}                    u_station_cmd_0                                 {u_receive.*}
  cpl      {u_send_engine.u_pipe.* u_completion_link.*} u_station_cpl_0                     {u_completion.*}
  cfg      {u_config.*}                     u_station_cfg_0                                 {u_send_engine.*}
}

set min_distance 100.0
note "Wire delay of $build_dir/$stage/rpe.odb with $parasitics"
note "Setup paths at the slow corner into and out of each station"
set paths_found {}
set stages {}
foreach {bus sources station sinks} $buses {
  set station_cells [registers [list $station.*]]
  measure_stage "$bus in" [registers $sources "*u_station_*"] [data_pins $station_cells]
  measure_stage "$bus out" $station_cells [data_pins [registers $sinks "*u_station_*"]]
  lappend stages "$bus in" "$bus out"
  puts "Bus $bus: timed [llength [lsearch -all -index 0 $paths_found "$bus in"]] paths in, [llength [lsearch -all -index 0 $paths_found "$bus out"]] out"
}

# Take the intrinsic delay of a gate from paths under short_distance um
# The arc of a gate at the end of a long wire also holds the wire's slow
# slew, so the arc on short paths is what belongs to the logic.
# A gate seen only on longer paths takes its least arc instead.
set short_distance 20.0
set short_arcs [dict create]
set all_arcs [dict create]
foreach found $paths_found {
  lassign $found bus driver sink distance delay gates
  foreach gate $gates {
    dict lappend all_arcs {*}$gate
    if {$distance < $short_distance} {
      dict lappend short_arcs {*}$gate
    }
  }
}
set intrinsic [dict create]
set origin [dict create]
dict for {cell arcs} $all_arcs {
  if {[dict exists $short_arcs $cell]} {
    set short [dict get $short_arcs $cell]
    dict set intrinsic $cell [median $short]
    dict set origin $cell [format "median of %d arcs on paths under %.0f um" [llength $short] $short_distance]
  } else {
    dict set intrinsic $cell [tcl::mathfunc::min {*}$arcs]
    dict set origin $cell [format "least of %d arcs, none on a path under %.0f um" [llength $arcs] $short_distance]
  }
}

# Keep the paths over min_distance um
# Paths through more than max_gates gates are mostly logic, and nets of more
# than max_fanout loads are trees rather than bus wires, so both are left out.
# wire_arc takes off each gate's whole arc and wire_intrinsic only its intrinsic delay.
set max_gates 2
set max_fanout 2
set skipped 0
set used [dict create]
set wire_arc {}
set wire_intrinsic {}
foreach found $paths_found {
  lassign $found bus driver sink distance delay gates repeaters fanout
  if {$distance <= $min_distance} {
    continue
  }
  if {[llength $gates] > $max_gates || $fanout > $max_fanout} {
    incr skipped
    continue
  }
  set arc 0.0
  set own 0.0
  set names {}
  foreach gate $gates {
    lassign $gate cell delay_of_gate
    set arc [expr {$arc + $delay_of_gate}]
    set own [expr {$own + [dict get $intrinsic $cell]}]
    lappend names $cell
    dict set used $cell 1
  }
  lappend wire_arc [list $bus $distance [expr {$delay - $arc}]]
  lappend wire_intrinsic [list $bus $distance [expr {$delay - $own}]]
  note [format "path %s: %s -> %s: %.1f um, %.1f ps, gates %s with arcs %.1f ps and intrinsic %.1f ps, %d repeaters, fanout %d, %.3f to %.3f ps/um" \
          $bus $driver $sink $distance $delay [expr {$names eq {} ? "none" : [join $names ","]}] \
          $arc $own $repeaters $fanout [expr {($delay - $arc) / $distance}] [expr {($delay - $own) / $distance}]]
}
if {$wire_arc eq {}} {
  error "No path runs over $min_distance um"
}
foreach cell [lsort [dict keys $used]] {
  note [format "intrinsic %s: %.1f ps, %s" $cell [dict get $intrinsic $cell] [dict get $origin $cell]]
}
note "Left out $skipped paths over $min_distance um through more than $max_gates gates or $max_fanout loads"

foreach {method samples} [list "less gate arcs" $wire_arc "less intrinsic delay" $wire_intrinsic] {
  note "summary, $method"
  foreach label $stages {
    set selected [lsearch -all -inline -index 0 $samples $label]
    if {$selected ne {}} {
      summarize "  $label" $selected
    }
  }
  summarize "  all" $samples
}

close $report
puts "Wrote $report_file"
