# Clock tree and timing repair

source flow/open.tcl
set_thread_count $back_end_thread_count

# Read the corners and the placed design
load_corners place

read_constraints
check_endpoints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# Options of the router's own for the tree, which a hook may add
set clock_tree_options {}

run_hook PRE_CLOCK_TREE_TCL

# Put a buffer between each port and the logic it meets
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set masters {}
  foreach iterm [$net getITerms] {
    lappend masters [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $masters] == 1 && [regexp {^(BUF|INV)} [lindex $masters 0]]} {
    if {$keep_port_drivers} {
      foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
      }
    }
    continue
  }
  regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _ name
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name ${name}_port -net_name ${name}_port
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
      -buffer_name ${name}_port -net_name ${name}_port
  }

  # Keep the buffer through every later repair
  # Setup repair may otherwise remove it or rebuild the logic behind it onto the port.
  # The buffer is found from the port, since the router adds a number to its name.
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  incr buffered
}
puts "Ports given a buffer: $buffered"
detailed_placement

# Build one tree from clk
# The SRAM clock pins stay connected. The builder takes each SRAM clock gate
# as a sink of the register tree and balances the macro pin behind it against
# the registers, so no separate macro tree forms.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
report_cts

# Buffer below each clock gate that still drives many registers itself
set buffered 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] - 1 > $clock_gate_direct_loads} {
    regsub -all {[^A-Za-z0-9_]+} [$inst getName] _ name
    insert_buffer -buffer_cell $clock_gate_buffer -net [$net getName] \
      -buffer_name ${name}_leaf -net_name ${name}_leaf
    incr buffered
  }
}
puts "Clock gates given a leaf buffer: $buffered"
detailed_placement

# Reorder the chains by clock leaf
if {$scan_leaf_order} {
  source flow/scan_leaf_order.tcl
}

# Time the ports from the mean clock arrival of the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "After the tree"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

run_hook POST_CLOCK_TREE_TCL

# Repair setup, then hold at every corner
repair_timing -setup -setup_margin $setup_margin
if {$setup_recover_percent ne ""} {
  repair_timing -recover_power $setup_recover_percent -setup_margin $setup_margin
}
if {[llength $hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin
if {[llength $hold_delay_cells]} {
  set_dont_use $hold_delay_cells
  repair_design
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report timing by corner
estimate_parasitics -placement
report_design_area
report_slack_by_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators
file mkdir $build_dir/clock_tree
report_checks -path_delay max -format full_clock_expanded -scenes slow > $build_dir/clock_tree/timing.rpt
report_checks -path_delay min -format full_clock_expanded -scenes fast >> $build_dir/clock_tree/timing.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $build_dir/clock_tree/timing.rpt
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end >> $build_dir/clock_tree/timing.rpt

# Report insertion delay and skew by corner
foreach corner $corners {
  puts "Clock at $corner"
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}

# Measure the clock slew at the typical corner
proc pin_slew {pin scene} {
  with_output_to_variable text {
    report_slews -scenes $scene -digits 2 $pin
  }
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {rclk wclk} {
      set pin [get_pins [$inst getName]/$name]
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
}
set worst_slew 0.0
set worst_pin ""
dict for {name pin} $clock_pins {
  set slew [pin_slew $pin typical]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
puts [format "Clock slew at typical: %.1f ps at %s (limit %.0f ps)" $worst_slew $worst_pin $clock_slew_limit]

# Measure the skew of port registers against the mean arrival
proc clock_latency {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "No clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
set port_registers {}
proc add_port_register {pin} {
  global port_registers
  if {[get_property $pin is_port]} {
    return
  }
  set inst [get_property $pin instance]
  if {![get_property $inst is_sequential] || [get_property $inst is_clock_gate] || [get_property $inst is_macro]} {
    return
  }
  foreach inst_pin [get_pins -of_objects $inst] {
    if {[get_property $inst_pin is_register_clock]} {
      dict set port_registers [get_full_name $inst_pin] $inst_pin
    }
  }
}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  add_port_register [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  add_port_register [get_property $path startpoint]
}
puts "Port registers: [dict size $port_registers]"
foreach corner $corners {
  set mean [mean_clock_arrival clk $corner]
  set early 0.0
  set early_name ""
  set late 0.0
  set late_name ""
  dict for {name pin} $port_registers {
    set offset [expr {[clock_latency $pin $corner] - $mean}]
    if {$offset < $early} {
      set early $offset
      set early_name $name
    }
    if {$offset > $late} {
      set late $offset
      set late_name $name
    }
  }
  puts [format "Port register skew at %s: mean arrival %.1f ps, earliest %+.1f ps (%s), latest %+.1f ps (%s)" \
    $corner $mean $early $early_name $late $late_name]
}

save_stage clock_tree
