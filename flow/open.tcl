# Stage set-up

source flow/settings.tcl
set_thread_count $thread_count

set build_dir build/rpe
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}

# Source a hook named by an environment variable, if any
proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "Hook $name: $::env($name)"
    uplevel #0 [list source $::env($name)]
  }
}

# Read the libraries and a saved stage
proc load_stage {stage} {
  global slow_libs build_dir dont_use_cells
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $build_dir/$stage/rpe.odb
  set_dont_use $dont_use_cells
}

# Read the libraries of every corner and a saved stage
proc load_corners {stage} {
  global corners build_dir dont_use_cells
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build_dir/$stage/rpe.odb
  set_dont_use $dont_use_cells
}

# Report the worst and the total negative slack of each corner
proc report_slack_by_corner {} {
  global corners
  foreach corner $corners {
    foreach side {max min} {
      set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner] 0] slack]
      set total 0.0
      set count 0
      foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr count
      }
      puts [format "Slack %s %s: worst %.1f ps, total %.1f ps over %d endpoints" $side $corner $worst $total $count]
    }
  }
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/rpe.odb
  write_def $build_dir/$stage/rpe.def
  write_verilog $build_dir/$stage/rpe.v
  puts "Saved $build_dir/$stage/rpe.odb and rpe.def"
}

# Read the die size and the corner of the notch into globals
proc read_outline {} {
  global width height corner_x corner_y
  set die [[ord::get_db_block] getDieArea]
  set width [micron [$die xMax]]
  set height [micron [$die yMax]]
  set corner_x $width
  set corner_y $height
  foreach point [[[ord::get_db_block] getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $x < [$die xMax]} {
      set corner_x [micron $x]
    }
    if {$y > 0 && $y < [$die yMax]} {
      set corner_y [micron $y]
    }
  }
}

# Convert database units to microns and back
proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the SDC; a pattern that matches nothing stops the flow
proc read_constraints {} {
  set sdc constraints/rpe_func.sdc
  if {[info exists ::env(FLOW_SDC)]} {
    set sdc $::env(FLOW_SDC)
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename $command _sdc_$command
    proc $command {args} [format {
      set found [_sdc_%1$s {*}$args]
      if {$found eq "" && [lsearch -regexp $args {^-(quiet|of_objects)$}] < 0} {
        error "SDC: %1$s $args matches nothing"
      }
      return $found
    } $command]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach command $queries {
    rename $command ""
    rename _sdc_$command $command
  }
  if {$failed} {
    error $message
  }
  puts "Read $sdc, every pattern matched"
}

# Stop on any endpoint that the SDC leaves untimed
proc check_endpoints {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints
  }
  if {[string trim $report] ne ""} {
    puts $report
    error "The SDC leaves endpoints unconstrained"
  }
  puts "Every endpoint constrained"
}
