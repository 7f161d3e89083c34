# Port timing of the routed block at one corner

source flow/open.tcl

# Read this corner alone, as the timing model was written
set corner $::env(VIEW_CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/final/rpe.odb

# Read the constraints without the port drivers
rename set_driving_cell _set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell ""
rename _set_driving_cell set_driving_cell
read_spef $build_dir/views/rpe.spef

# Time every sampled port from the clock edge itself, at one slew and load
# The model leaves the clock uncertainty to its user, so it is set to 0 here.
set clock_slew 20
set input_slew 20
set load 10
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [get_clocks clk]
set_input_transition $clock_slew [get_ports clk]

# Sample the handshake ports and every sixteenth data bit of each interface
proc sample {prefix width} {
  set ports [list ${prefix}_valid ${prefix}_ready]
  for {set bit 4} {$bit < $width} {incr bit 16} {
    lappend ports "${prefix}_data\[$bit\]"
  }
  return $ports
}
set inputs {rst_n}
set outputs {}
foreach {prefix width} {pkt_in 256 cts_out 256 put_out 256 cmd_in 128 cpl_out 64} {
  foreach name [sample $prefix $width] {
    if {[get_property [get_ports $name] direction] eq "input"} {
      lappend inputs $name
    } else {
      lappend outputs $name
    }
  }
}
set_input_delay 0 -clock clk [get_ports $inputs]
set_input_transition $input_slew [get_ports $inputs]
set_output_delay 0 -clock clk [get_ports $outputs]
set_load $load [get_ports $outputs]

# Find the worst path of one transition through a port, or none
proc worst_path {side edge direction port} {
  set paths [find_timing_paths -path_delay $side -${edge}_$direction [get_ports $port]]
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

# Write setup and hold of each input, and the late and early clock-to-output of each output
set out_dir $build_dir/model_check
file mkdir $out_dir
set out_path $out_dir/port_timing_$corner.txt
file delete $out_path
set out_file [open $out_path.partial w]
puts $out_file "# corner $corner clock_slew $clock_slew input_slew $input_slew load $load period $period"
foreach port $inputs {
  foreach edge {rise fall} {
    set path [worst_path max $edge from $port]
    set setup [expr {$path eq "" ? "none" : [get_property $path arrival] - [get_property $path required] + $period}]
    set path [worst_path min $edge from $port]
    set hold [expr {$path eq "" ? "none" : [get_property $path required] - [get_property $path arrival]}]
    puts $out_file "$port setup $edge $setup"
    puts $out_file "$port hold $edge $hold"
  }
}

# Time the outputs without the OCV derates
# The model's clock-to-output arcs are written underated, because the top applies
# its derates to them as to any cell arc. Its setup and hold arcs keep the derates.
unset_timing_derate
foreach port $outputs {
  foreach edge {rise fall} {
    set path [worst_path max $edge to $port]
    puts $out_file "$port late $edge [expr {$path eq "" ? "none" : [get_property $path arrival]}]"
    set path [worst_path min $edge to $port]
    puts $out_file "$port early $edge [expr {$path eq "" ? "none" : [get_property $path arrival]}]"
  }
}

# Write the mean clock arrival at the registers, the insertion delay of the tree
puts $out_file "clk insertion mean [mean_clock_arrival clk]"
close $out_file
file rename $out_path.partial $out_path
puts "Timed [llength $inputs] inputs and [llength $outputs] outputs at $corner into $out_path"
