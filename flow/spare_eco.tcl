# Metal-only ECO from spare cells on a routed database

source flow/open.tcl
set_thread_count $back_end_thread_count

# Read the corners and the base's final database
# The database is only read, and the stage saves its own copy.
set start_db build/rpe_spares/final/rpe.odb
if {[info exists ::env(ECO_START)]} {
  set start_db $::env(ECO_START)
}
set groups_file [file dirname [file dirname $start_db]]/spares/groups.txt
if {[info exists ::env(ECO_SPARE_GROUPS)]} {
  set groups_file $::env(ECO_SPARE_GROUPS)
}
if {![info exists ::env(ECO_EDIT)]} {
  error "ECO: no change given (ECO_EDIT)"
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $start_db
set_dont_use $dont_use_cells
puts "ECO start: $start_db"

set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set block [ord::get_db_block]
set stage_dir $build_dir/eco
file mkdir $stage_dir

# Note every instance's master, place and orientation
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_count [array size before]
puts "ECO: $before_count instances in the start database"

# Index the registers by their RTL names
# A register's name is the instance name without escapes and without the
# synthesis suffix, for example u_config.class_enable[0].
array set register {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
    set plain [regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] ""]
    set register($plain) $inst
  }
}
puts "ECO: [array size register] registers"

proc find_register {name} {
  global register
  if {![info exists register($name)]} {
    error "ECO: no register $name"
  }
  return $register($name)
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Follow a net back through buffers to the net that the buffers repeat
proc unbuffered {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# Give an existing net of the opposite value, through one inverter either way, or NULL
proc complement_of {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_inverter [$driver getInst]]} {
    return [pin_net [$driver getInst] A]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_inverter [$iterm getInst]]} {
      return [pin_net [$iterm getInst] Y]
    }
  }
  return "NULL"
}

# Read the spare groups: group kind x_um y_um cells...
array set spare_group {}
array set spare_owner {}
set spare_groups {}
if {![info exists spare_prefix]} {
  set spare_prefix spare
}
set group_channel [open $groups_file]
while {[gets $group_channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] < 5} {
    error "ECO: unreadable line in $groups_file: $line"
  }
  lassign $fields group kind x y
  foreach name [lrange $fields 4 end] {
    find_instance $name
    set spare_owner($name) $group
  }
  set spare_group($group) [list $kind $x $y [lrange $fields 4 end]]
  lappend spare_groups $group
}
close $group_channel
puts "ECO: [llength $spare_groups] spare groups in $groups_file"

set used_spares {}
set touched_nets {}
set new_nets {}

# Take the nearest free spare of a kind (inv, nand2, ...) from groups whose kind
# matches a pattern, and free it for the change
proc take_spare {spare_kind group_pattern x y} {
  global spare_group spare_groups used_spares spare_prefix
  set best ""
  set best_distance -1
  foreach group $spare_groups {
    lassign $spare_group($group) kind group_x group_y cells
    if {![string match $group_pattern $kind] && ![string match $group_pattern $group]} {
      continue
    }
    foreach name $cells {
      if {![regexp "^${spare_prefix}_${group}_${spare_kind}_\\d+\$" $name] || [lsearch -exact $used_spares $name] >= 0} {
        continue
      }
      set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no free $spare_kind spare in groups $group_pattern"
  }
  lappend used_spares $best
  set inst [find_instance $best]
  $inst setDoNotTouch 0
  puts [format "ECO: took %s (%s) for a point at (%.1f, %.1f), %.1f um from its group" \
          $best [[$inst getMaster] getName] $x $y $best_distance]
  return $inst
}

# Make a net of the change
proc new_net {name} {
  global new_nets touched_nets
  set net [odb::dbNet_create [ord::get_db_block] "eco_net_$name"]
  if {$net eq "NULL"} {
    error "ECO: net eco_net_$name exists already"
  }
  lappend new_nets $net
  lappend touched_nets $net
  return $net
}

# Move a pin from its net to another, noting both nets
# A spare input leaves its group's tie net, whose dont_touch is lifted for that.
proc move_pin {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
    }
    $iterm disconnect
    lappend touched_nets $old
  }
  if {[$net isDoNotTouch]} {
    error "ECO: [$net getName] is dont_touch"
  }
  $iterm connect $net
  lappend touched_nets $net
}

# Give a spare gate its inputs and its output net
proc wire_spare {inst pins output {output_pin Y}} {
  foreach {pin net} $pins {
    move_pin $inst $pin $net
  }
  move_pin $inst $output_pin $output
}

# Note every net's pins before the change
global_route -start_incremental

# Make the change
puts "ECO: change $::env(ECO_EDIT)"
source $::env(ECO_EDIT)

# Fail on any placement change
set moved {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    error "ECO: the change added $name"
  }
  lassign $before($name) master location orient
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed $name
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
set after_count [llength [$block getInsts]]
puts "ECO: $after_count instances, [llength $moved] moved, [llength $changed] with another master"
if {$after_count != $before_count || [llength $moved] > 0 || [llength $changed] > 0} {
  error "ECO: the placement changed ($before_count to $after_count instances, moved: $moved, masters: $changed)"
}

# Route every net whose pins changed again
set touched {}
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched [$net getName]
}
set touched_file [open $stage_dir/touched_nets.txt w]
puts $touched_file [join [lsort $touched] "\n"]
close $touched_file
puts "ECO: [llength $touched] nets with changed pins ([llength $new_nets] new), listed in $stage_dir/touched_nets.txt"

global_route -end_incremental

# Route with every clock net that kept its pins held where it lies
# The router may move such a net to make way, so each one that it moved is
# put back and the signal wires around it are routed again.
source flow/eco1_hold.tcl
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [lsearch -exact $touched [$net getName]] < 0} {
    lappend held_nets [$net getName]
  }
}
puts "ECO: [llength $held_nets] clock nets held"
route_holding $held_nets $stage_dir
check_antennas -report_file $stage_dir/antenna.rpt

run_hook POST_DETAIL_ROUTE_TCL

# Record the spares that the change took
set spare_file [open $stage_dir/spares_used.txt w]
foreach name $used_spares {
  set inst [find_instance $name]
  lassign [centre_of $inst] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $spare_file [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [micron $x] [micron $y] [join $pins " "]]
}
close $spare_file
puts "ECO: [llength $used_spares] spares used, listed in $stage_dir/spares_used.txt"

save_stage eco

# Report timing on the extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/rpe.spef
read_spef $stage_dir/rpe.spef
report_design_area
report_slack_by_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[llength $used_spares] > 0} {
  set spare_pins [get_pins -of_objects [get_cells $used_spares]]
  report_checks -through $spare_pins -path_delay max -scenes slow -format full > $stage_dir/timing.rpt
  report_checks -through $spare_pins -path_delay min -scenes fast -format full >> $stage_dir/timing.rpt
}
