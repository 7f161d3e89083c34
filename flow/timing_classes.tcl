# Setup misses by class

source flow/open.tcl
set_thread_count $back_end_thread_count

# Read the stage at every corner, with the wires it has, as the flow times it
set stage $::env(TIMING_STAGE)
load_corners $stage
if {$stage ni {floorplan macros pins power_grid scan_swap global_place scan_stitch place}} {
  set ::clock_tree_built 1
}
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
if {[dict exists {detail_route 1 eco 1 final 1} $stage]} {
  read_spef $build_dir/[dict get {detail_route detail_route/rpe.spef eco eco/rpe.spef final views/rpe.spef} $stage]
} elseif {$stage eq "global_route"} {
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Sort an endpoint pair into the plan's classes
proc port_class {name} {
  switch -regexp -- $name {
    {^pkt_in_} {return "ports, packet parser"}
    {^(cts_out|put_out)_} {return "ports, transmit pipeline"}
    {^(cmd_in|cpl_out)_} {return "ports, host controller"}
    default {return "ports, reset and test"}
  }
}

proc pin_owner {pin} {
  if {[get_property $pin is_port]} {
    return [list port [get_full_name $pin]]
  }
  set inst [get_property $pin instance]
  if {[get_property $inst is_macro]} {
    return [list macro [get_full_name $inst]]
  }
  return [list cell [get_full_name $inst]]
}

proc path_class {start end} {
  lassign [pin_owner $start] start_kind start_name
  lassign [pin_owner $end] end_kind end_name
  if {$start_kind eq "port"} {
    return [port_class $start_name]
  }
  if {$end_kind eq "port"} {
    return [port_class $end_name]
  }
  if {$start_kind eq "macro" || $end_kind eq "macro"} {
    return "SRAM reads and writes"
  }
  foreach name [list $start_name $end_name] {
    if {[regexp {u_arbiter|u_slot_table} $name]} {
      return "arbiter and slot state"
    }
  }
  foreach name [list $start_name $end_name] {
    if {[regexp {u_station_} $name]} {
      return "corner buses"
    }
  }
  return "other"
}

# Count the failing endpoints of each class
set classes {"ports, packet parser" "ports, transmit pipeline" "ports, host controller" "ports, reset and test"
             "SRAM reads and writes" "arbiter and slot state" "corner buses" "other"}
foreach class $classes {
  set count($class) 0
  set worst($class) 0.0
  set total($class) 0.0
}
set failing [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
foreach path $failing {
  set class [path_class [get_property $path startpoint] [get_property $path endpoint]]
  set slack [get_property $path slack]
  incr count($class)
  set worst($class) [expr {min($worst($class), $slack)}]
  set total($class) [expr {$total($class) + $slack}]
}

set report_file $build_dir/$stage/timing_classes.txt
set out [open $report_file w]
puts $out "# Setup misses at the slow corner by class, stage $stage"
set worst_path [lindex [find_timing_paths -path_delay max -scenes slow] 0]
set total_slack 0.0
foreach path $failing {
  set total_slack [expr {$total_slack + [get_property $path slack]}]
}
puts $out [format "# worst slack %.1f ps, total %.1f ps, %d failing endpoints" \
  [get_property $worst_path slack] $total_slack [llength $failing]]
puts $out [format "%-28s %8s %10s %12s" class endpoints worst_ps total_ps]
foreach class $classes {
  puts $out [format "%-28s %8d %10.1f %12.1f" $class $count($class) $worst($class) $total($class)]
}

# Show where the time of the ten worst paths goes
# A delay on a cell's output pin is the cell's, on its input pin the wire's, and
# on an input port the peer's budget. The clock column is the capture clock's
# arrival less the launch clock's, or the reference register's on a port path,
# each with its derate, so the 5% early and late derates of the tree show there.
puts $out ""
puts $out [format "%-3s %8s %-28s %6s %8s %8s %8s %8s %s" rank slack class stages cell_ps wire_ps port_ps clock_ps "start -> end"]
set rank 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1] {
  incr rank
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  with_output_to_variable text {
    report_checks -path_delay max -scenes slow -from $start_pin -to $end_pin -fields {input_pins} -digits 1
  }
  set clock_lines [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
  set skew [expr {[llength $clock_lines] >= 4 ? [lindex $clock_lines 3] - [lindex $clock_lines 1] : 0.0}]
  set cell 0.0
  set wire 0.0
  set port 0.0
  set stages 0
  set in_data 0
  set previous ""
  foreach line [split $text "\n"] {
    if {[regexp {clock network delay} $line]} {
      set in_data 1
      continue
    }
    if {[regexp {data arrival time} $line]} {
      break
    }
    if {!$in_data || ![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(\S+)(\s+\(in\))?} $line -> delay pin input]} {
      continue
    }
    set owner [lindex [split $pin /] 0]
    if {$input ne "" || $pin eq "input"} {
      set port [expr {$port + $delay}]
    } elseif {$owner eq $previous && [string first / $pin] >= 0} {
      set cell [expr {$cell + $delay}]
      incr stages
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $owner
  }
  puts $out [format "%-3d %8.1f %-28s %6d %8.1f %8.1f %8.1f %8.1f %s -> %s" $rank [get_property $path slack] \
    [path_class $start_pin $end_pin] $stages $cell $wire $port $skew [get_full_name $start_pin] [get_full_name $end_pin]]
}

# Show the worst path of each port group, met or not
puts $out ""
puts $out [format "%-22s %-6s %8s %s" ports side slack_ps "start -> end"]
foreach {group patterns} {
  cts_out_ready {cts_out_ready}
  put_out_ready {put_out_ready}
  cpl_out_ready {cpl_out_ready}
  pkt_in {pkt_in_valid pkt_in_data[*]}
  cmd_in {cmd_in_valid cmd_in_data[*]}
  pkt_in_ready {pkt_in_ready}
  cmd_in_ready {cmd_in_ready}
  cts_out {cts_out_valid cts_out_data[*]}
  put_out {put_out_valid put_out_data[*]}
  cpl_out {cpl_out_valid cpl_out_data[*]}
} {
  set ports [get_ports $patterns]
  set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "from" : "to"}]
  set paths [find_timing_paths -path_delay max -scenes slow -$side $ports -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq ""} {
    puts $out [format "%-22s %-6s %8s" $group $side "none"]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-22s %-6s %8.1f %s -> %s" $group $side [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Share of SLVT among the standard cells
# Cells are sorted by the LEF class of their master, as scripts/check_floorplan.py
# sorts them, so that both give one figure on one database. A cell's Vt is its
# master's name suffix, and a standard cell without one stops the script.
set counts [dict create LVT 0 RVT 0 SLVT 0 none 0 macro 0 fill 0 decap 0 tap 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {$type eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* $name] ? "decap" : "fill"}]
  } elseif {[regexp {_(SL|R|L)$} $name -> suffix]} {
    set kind [dict get {SL SLVT R RVT L LVT} $suffix]
  } else {
    set kind none
  }
  dict incr counts $kind
}
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT] + [dict get $counts none]}]
puts $out ""
puts $out [format "SLVT share: %d of %d standard cells, %.1f%%, LVT %d, RVT %d%s" [dict get $counts SLVT] $cells \
  [expr {100.0 * [dict get $counts SLVT] / max($cells, 1)}] [dict get $counts LVT] [dict get $counts RVT] \
  [expr {[dict get $counts none] ? ", [dict get $counts none] of no Vt" : ""}]]
puts $out [format "Left out: %d macros, %d fill, %d decap, %d taps" \
  [dict get $counts macro] [dict get $counts fill] [dict get $counts decap] [dict get $counts tap]]
close $out
puts "Wrote $report_file"
if {$cells == 0} {
  error "SLVT share: no standard cell in $build_dir/$stage/rpe.odb"
}
if {[dict get $counts none]} {
  error "SLVT share: [dict get $counts none] of $cells standard cells have no Vt suffix"
}
