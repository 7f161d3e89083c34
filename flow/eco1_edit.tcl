# Engineering change 1: command error counter on the routed release 1.0

source flow/open.tcl
set_thread_count $back_end_thread_count

# Read the corners and release 1.0's final database
set start_db build/rpe/final/rpe.odb
if {[info exists ::env(ECO_START)]} {
  set start_db $::env(ECO_START)
}
set start_chains build/rpe/scan_stitch/chains.txt
if {[info exists ::env(ECO_START_CHAINS)]} {
  set start_chains $::env(ECO_START_CHAINS)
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
set db [ord::get_db]
set stage_dir $build_dir/edit
file mkdir $stage_dir

# Index the registers by their RTL names
# A register's name is the instance name without escapes and without the
# synthesis suffix, for example u_config.counter[4][0].
array set register {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"} {
    set plain [regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] ""]
    set register($plain) $inst
  }
}
puts "ECO: [array size register] registers in the start database"

proc find_register {name} {
  global register
  if {![info exists register($name)]} {
    error "ECO: no register $name"
  }
  return $register($name)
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

# Follow a net back through buffers to the net that the buffers repeat
proc unbuffered {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# Give the polarity of a gate's inputs: 1 where the output follows them, 0 where it inverts
proc gate_polarity {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(AOI|OAI|NAND|NOR|INV)} $master]} {
    return 0
  }
  if {[regexp {^(AO|OA|AND|OR|BUF)} $master]} {
    return 1
  }
  error "ECO: [$inst getName] ($master) has inputs of both polarities"
}

# Find the one net that feeds the D inputs of all four entries of a queue bit,
# with the polarity in which the entries take it
proc entry_source {bit} {
  set shared {}
  set polarity {}
  for {set entry 0} {$entry < 4} {incr entry} {
    set flop [find_register "u_completion.u_config_queue.entries\[$entry\]\[$bit\]"]
    set gate [[driver_of [pin_net $flop D]] getInst]
    lappend polarity [gate_polarity $gate]
    set inputs {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[unbuffered [$iterm getNet]] getName]
      }
    }
    if {$entry == 0} {
      set shared [lsort -unique $inputs]
    } else {
      set kept {}
      foreach name $shared {
        if {[lsearch -exact $inputs $name] >= 0} {
          lappend kept $name
        }
      }
      set shared $kept
    }
  }
  if {[llength $shared] != 1 || [llength [lsort -unique $polarity]] != 1} {
    error "ECO: queue bit $bit has [llength $shared] shared sources ($shared), polarities $polarity"
  }
  return [list [[ord::get_db_block] findNet [lindex $shared 0]] [lindex $polarity 0]]
}

# Pick the net of a buffer and inverter tree, from its root register, that is
# nearest a point and has the asked polarity (1: the register's value)
proc tree_net {root_inst want x y} {
  set best ""
  set best_distance -1
  set queue [list [list [pin_net $root_inst QN] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net polarity
    set queue [lrange $queue 1 end]
    if {$polarity == $want} {
      set driver [driver_of $net]
      lassign [centre_of [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [list [pin_net [$iterm getInst] Y] $polarity]
      } elseif {[string match INV* $master]} {
        lappend queue [list [pin_net [$iterm getInst] Y] [expr {1 - $polarity}]]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no net of polarity $want below [$root_inst getName]"
  }
  return $best
}

# Add cells and nets
set added_cells {}
set touched_nets {}
set cell_count 0

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] "eco1_net_$name"]
  if {$net eq "NULL"} {
    error "ECO: net eco1_net_$name exists already"
  }
  return $net
}

# Add a gate: $(call) add_gate NAME MASTER {PIN NET ...} OUTPUT_NET
proc add_gate {name master pins output {output_pin Y}} {
  global added_cells touched_nets
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  if {$inst eq "NULL"} {
    error "ECO: cell $name exists already"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    lappend touched_nets $net
  }
  [$inst findITerm $output_pin] connect $output
  lappend touched_nets $output
  lappend added_cells $inst
  return $inst
}

# Move every load of a net but one cell's to another net
proc move_loads {from to keep} {
  global touched_nets
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $keep} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  lappend touched_nets $from $to
}

# Registers that the change reads
set address_qn {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_qn [pin_net [find_register "u_ingress.config_address\[$bit\]"] QN]
}
set valid_qn [pin_net [find_register u_ingress.config_valid] QN]
set write_qn [pin_net [find_register u_ingress.config_write] QN]
set kind_d {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend kind_d [pin_net [find_register "u_completion.cpl_out_data\[$bit\]"] D]
}
set pop_d {}
foreach queue {done grant error config} {
  lappend pop_d [pin_net [find_register u_completion.${queue}_return] D]
}

# The configuration unit's reset, from the last stage of its chain
set reset_stage -1
foreach name [array names register u_reset_pipe.g_consumer\\\[0\\\].chain*] {
  regexp {chain\[(\d+)\]$} $name -> stage
  set reset_stage [expr {max($reset_stage, $stage)}]
}
set reset_flop [find_register "u_reset_pipe.g_consumer\[0\].chain\[$reset_stage\]"]

# Place the new logic among the configuration counters
set counter_flops {}
foreach name [array names register u_config.counter*] {
  lappend counter_flops $register($name)
}
set sum_x 0
set sum_y 0
foreach flop $counter_flops {
  lassign [centre_of $flop] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set eco_x [expr {$sum_x / [llength $counter_flops]}]
set eco_y [expr {$sum_y / [llength $counter_flops]}]
puts [format "ECO: %d configuration counter flops around (%.2f, %.2f)" [llength $counter_flops] [micron $eco_x] [micron $eco_y]]

# Note every net's pins before the change, to list the nets whose pins change
global_route -start_incremental

# Decode address 0x016
# The address registers give their inverse, so bits that must be 1 are taken by a NOR.
proc address_net {bit} {
  global address_qn
  return [lindex $address_qn $bit]
}
set high_zero [new_net address_high_zero]
add_gate eco1_address_high_zero AND4x1_ASAP7_75t_L [list A [address_net 11] B [address_net 10] C [address_net 9] D [address_net 8]] $high_zero
set middle_zero [new_net address_middle_zero]
add_gate eco1_address_middle_zero AND4x1_ASAP7_75t_L [list A [address_net 7] B [address_net 6] C [address_net 5] D [address_net 3]] $middle_zero
set ones [new_net address_ones]
add_gate eco1_address_ones NOR3x1_ASAP7_75t_L [list A [address_net 4] B [address_net 2] C [address_net 1]] $ones
set hit [new_net address_hit]
add_gate eco1_address_hit AND4x1_ASAP7_75t_L [list A $high_zero B $middle_zero C $ones D [address_net 0]] $hit
set miss [new_net address_miss]
add_gate eco1_address_miss INVx1_ASAP7_75t_L [list A $hit] $miss

# Map 0x016 on the unmapped flag
# The flag's net feeds the read queue's bit 0, the unmapped counter and the
# write decode, so every load moves to the gated net.
lassign [entry_source 0] unmapped unmapped_polarity
puts "ECO: unmapped flag on [$unmapped getName], polarity $unmapped_polarity"
set unmapped_new [new_net unmapped]
if {$unmapped_polarity} {
  set gate [add_gate eco1_unmapped AND2x2_ASAP7_75t_L [list A $unmapped B $miss] $unmapped_new]
} else {
  set gate [add_gate eco1_unmapped OR2x2_ASAP7_75t_L [list A $unmapped B $hit] $unmapped_new]
}
move_loads $unmapped $unmapped_new $gate

# Counter flops, named as synthesis names them, next to the counters
set template [find_register "u_config.counter\[4\]\[0\]"]
set counter_qn {}
set counter_d {}
set counter_insts {}
for {set bit 0} {$bit < 16} {incr bit} {
  set twin [find_register "u_config.counter\[4\]\[$bit\]"]
  set name [string map {"counter\\\[4\\\]" "counter\\\[6\\\]"} [$twin getName]]
  set qn [new_net counter_qn_$bit]
  set d [new_net counter_d_$bit]
  set flop [add_gate $name [[$twin getMaster] getName] [list D $d] $qn QN]
  lappend counter_qn $qn
  lappend counter_d $d
  lappend counter_insts $flop
}

# Read the counter at 0x016
# The queue takes each data bit from one net; the counter's bit is merged in
# where the address is 0x016, in the polarity in which the queue takes it.
for {set bit 0} {$bit < 16} {incr bit} {
  lassign [entry_source [expr {25 + $bit}]] data data_polarity
  set merged [new_net read_data_$bit]
  if {$data_polarity} {
    set term [new_net read_term_$bit]
    add_gate eco1_read_term_$bit NOR2x1_ASAP7_75t_L [list A $miss B [lindex $counter_qn $bit]] $term
    set gate [add_gate eco1_read_data_$bit OR2x2_ASAP7_75t_L [list A $data B $term] $merged]
  } else {
    set gate [add_gate eco1_read_data_$bit OA21x2_ASAP7_75t_L [list A1 $miss A2 [lindex $counter_qn $bit] B $data] $merged]
  }
  puts "ECO: read bit $bit from [$data getName], polarity $data_polarity, [llength [$data getITerms]] pins"
  move_loads $data $merged $gate
}

# Count a CMD_ERROR completion as the output register loads it
# A queue pops exactly when the register loads, and the loaded kind is the
# register's D input. Both are 0 in reset. These nets settle late in the cycle
# (cpl_out_ready arrives 380 ps into it), so the event enters the counter only
# at its last two gates, through two buffers of eight loads each.
set popped [new_net popped]
add_gate eco1_popped OR4x2_ASAP7_75t_L [list A [lindex $pop_d 0] B [lindex $pop_d 1] C [lindex $pop_d 2] D [lindex $pop_d 3]] $popped
set kind_high_zero [new_net kind_high_zero]
add_gate eco1_kind_high_zero NOR2x1_ASAP7_75t_L [list A [lindex $kind_d 2] B [lindex $kind_d 3]] $kind_high_zero
set error_loaded [new_net error_loaded]
add_gate eco1_error_loaded AND4x2_ASAP7_75t_L [list A $popped B [lindex $kind_d 0] C [lindex $kind_d 1] D $kind_high_zero] $error_loaded
set error_copies {}
foreach half {low high} {
  set net [new_net error_loaded_$half]
  add_gate eco1_error_loaded_$half BUFx4_ASAP7_75t_L [list A $error_loaded] $net
  lappend error_copies $net
}

# Clear on reset or on a write of 0x016
set access_write [new_net access_write]
add_gate eco1_access_write NOR2x1_ASAP7_75t_L [list A $valid_qn B $write_qn] $access_write
set keep_count [new_net keep_count]
add_gate eco1_keep_count NAND2x1_ASAP7_75t_L [list A $access_write B $hit] $keep_count
set reset_inverse [tree_net $reset_flop 0 $eco_x $eco_y]
puts "ECO: reset of the configuration unit from [$reset_flop getName], inverse on [$reset_inverse getName]"
set clear [new_net counter_clear]
add_gate eco1_counter_clear NAND2x1_ASAP7_75t_L [list A $reset_inverse B $keep_count] $clear
set no_clear [new_net counter_no_clear]
add_gate eco1_counter_no_clear AND2x2_ASAP7_75t_L [list A $reset_inverse B $keep_count] $no_clear

# Saturating increment
# With the inverse outputs, an OR of a group is 0 where all its bits are 1. A
# bit toggles on an event where every lower bit is 1, unless the counter is
# full or cleared; the clear and the full count stop every toggle.
set group_any {}
for {set group 0} {$group < 4} {incr group} {
  set net [new_net counter_group_$group]
  set base [expr {4 * $group}]
  add_gate eco1_counter_group_$group OR4x1_ASAP7_75t_L [list A [lindex $counter_qn $base] B [lindex $counter_qn [expr {$base + 1}]] \
    C [lindex $counter_qn [expr {$base + 2}]] D [lindex $counter_qn [expr {$base + 3}]]] $net
  lappend group_any $net
}
set below_any [list ""]
lappend below_any [lindex $group_any 0]
set net [new_net counter_below_2]
add_gate eco1_counter_below_2 OR2x2_ASAP7_75t_L [list A [lindex $group_any 0] B [lindex $group_any 1]] $net
lappend below_any $net
set net [new_net counter_below_3]
add_gate eco1_counter_below_3 OR3x1_ASAP7_75t_L [list A [lindex $group_any 0] B [lindex $group_any 1] C [lindex $group_any 2]] $net
lappend below_any $net
set not_full [new_net counter_not_full]
add_gate eco1_counter_not_full OR4x1_ASAP7_75t_L [list A [lindex $group_any 0] B [lindex $group_any 1] C [lindex $group_any 2] D [lindex $group_any 3]] $not_full
set stop [new_net counter_stop]
add_gate eco1_counter_stop NAND2x1_ASAP7_75t_L [list A $no_clear B $not_full] $stop

for {set bit 0} {$bit < 16} {incr bit} {
  set group [expr {$bit / 4}]
  set rest [expr {$bit % 4}]
  set base [expr {4 * $group}]
  set inputs [list $stop]
  if {$group > 0} {
    lappend inputs [lindex $below_any $group]
  }
  if {$rest == 1} {
    lappend inputs [lindex $counter_qn $base]
  } elseif {$rest > 1} {
    set net [new_net counter_within_$bit]
    set pins {}
    for {set index 0} {$index < $rest} {incr index} {
      lappend pins [lindex {A B C} $index] [lindex $counter_qn [expr {$base + $index}]]
    }
    add_gate eco1_counter_within_$bit [expr {$rest == 2 ? "OR2x2_ASAP7_75t_L" : "OR3x1_ASAP7_75t_L"}] $pins $net
    lappend inputs $net
  }
  set carry [new_net counter_carry_$bit]
  switch [llength $inputs] {
    1 {add_gate eco1_counter_carry_$bit INVx1_ASAP7_75t_L [list A [lindex $inputs 0]] $carry}
    2 {add_gate eco1_counter_carry_$bit NOR2x1_ASAP7_75t_L [list A [lindex $inputs 0] B [lindex $inputs 1]] $carry}
    3 {add_gate eco1_counter_carry_$bit NOR3x1_ASAP7_75t_L [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2]] $carry}
  }
  set kept [new_net counter_kept_$bit]
  add_gate eco1_counter_kept_$bit NOR2x1_ASAP7_75t_L [list A $clear B [lindex $counter_qn $bit]] $kept
  set toggle [new_net counter_toggle_$bit]
  add_gate eco1_counter_toggle_$bit AND2x2_ASAP7_75t_L [list A [lindex $error_copies [expr {$bit / 8}]] B $carry] $toggle
  add_gate eco1_counter_next_$bit XOR2x1_ASAP7_75t_L [list A $kept B $toggle] [lindex $counter_d $bit]
}

# Clear the deficit of a free slot, as at reset
# In each slot's deficit logic the gates that take the engine's reset take the
# reset or the slot's free flag instead. That is right only if those gates feed
# nothing but that slot's deficit registers and clock gate, which is checked.
array set instance {}
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[string match "u_send_engine.u_arbiter.g_slot*" $plain]} {
    set instance($plain) $inst
  }
}
set slot_count 0
while {[info exists instance(u_send_engine.u_arbiter.g_slot\[$slot_count\].u_deficit_gate.g_cell.u_icg)]} {
  incr slot_count
}
set deficit_bits 0
while {[info exists register(u_send_engine.u_arbiter.g_slot\[0\].deficit_stored\[$deficit_bits\])]} {
  incr deficit_bits
}
puts "ECO: $slot_count slots of $deficit_bits deficit bits"

# Map the nets of a buffer and inverter tree to their polarity
proc tree_polarity {root_inst} {
  set polarity [dict create]
  set queue [list [list [pin_net $root_inst QN] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net value
    set queue [lrange $queue 1 end]
    if {[dict exists $polarity [$net getName]]} {
      continue
    }
    dict set polarity [$net getName] $value
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [list [pin_net [$iterm getInst] Y] $value]
      } elseif {[string match INV* $master]} {
        lappend queue [list [pin_net [$iterm getInst] Y] [expr {1 - $value}]]
      }
    }
  }
  return $polarity
}

# Gates of the logic cone behind some pins, and their inputs on a tree
proc cone_gates {pins trees} {
  set gates [dict create]
  set seen [dict create]
  set stack {}
  foreach iterm $pins {
    lappend stack [$iterm getNet]
  }
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || [[$driver getMTerm] getName] ne "Y"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set found 0
      foreach {tree polarity} $trees {
        if {[dict exists $polarity [[$iterm getNet] getName]]} {
          dict lappend gates [$inst getName] [list $iterm $tree [dict get $polarity [[$iterm getNet] getName]]]
          set found 1
        }
      }
      if {!$found} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return $gates
}

# Sequential ends that a gate's output reaches
proc gate_ends {inst} {
  set ends [dict create]
  set seen [dict create]
  set stack [list [pin_net $inst Y]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] > 0} {
      dict set ends "port [$net getName]" 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load findITerm CLK] ne "NULL" || [$load findITerm Y] eq "NULL"} {
        dict set ends [$load getName] 1
      } else {
        lappend stack [pin_net $load Y]
      }
    }
  }
  return [dict keys $ends]
}

# Find the engine's reset among the reset chains by the gates of slot 0
set trees {}
foreach name [lsort [array names register u_reset_pipe.g_consumer*]] {
  regexp {^(u_reset_pipe\.g_consumer\[\d+\])\.chain\[(\d+)\]$} $name -> consumer stage
  if {![info exists last_stage($consumer)] || $stage > $last_stage($consumer)} {
    set last_stage($consumer) $stage
  }
}
foreach consumer [lsort [array names last_stage]] {
  set root [find_register "$consumer.chain\[$last_stage($consumer)\]"]
  lappend trees [$root getName] [tree_polarity $root]
}
proc slot_pins {slot} {
  global instance deficit_bits
  set pins [list [$instance(u_send_engine.u_arbiter.g_slot\[$slot\].u_deficit_gate.g_cell.u_icg) findITerm ENA]]
  for {set bit 0} {$bit < $deficit_bits} {incr bit} {
    lappend pins [[find_register "u_send_engine.u_arbiter.g_slot\[$slot\].deficit_stored\[$bit\]"] findITerm D]
  }
  return $pins
}
set found_trees {}
dict for {gate entries} [cone_gates [slot_pins 0] $trees] {
  foreach entry $entries {
    lappend found_trees [lindex $entry 1]
  }
}
set found_trees [lsort -unique $found_trees]
if {[llength $found_trees] != 1} {
  error "ECO: slot 0's deficit logic takes [llength $found_trees] resets ($found_trees)"
}
set engine_root [$block findInst [lindex $found_trees 0]]
set engine_tree [dict get $trees [$engine_root getName]]
puts "ECO: the deficit logic takes the reset of [$engine_root getName]"

set rewired 0
set placed_by_loads {}
set placed_at_driver {}
for {set slot 0} {$slot < $slot_count} {incr slot} {
  set icg $instance(u_send_engine.u_arbiter.g_slot\[$slot\].u_deficit_gate.g_cell.u_icg)
  set allowed [list [$icg getName]]
  for {set bit 0} {$bit < $deficit_bits} {incr bit} {
    lappend allowed [[find_register "u_send_engine.u_arbiter.g_slot\[$slot\].deficit_stored\[$bit\]"] getName]
  }
  set gates [cone_gates [slot_pins $slot] [list [$engine_root getName] $engine_tree]]
  if {[dict size $gates] == 0} {
    error "ECO: slot $slot's deficit logic takes no reset"
  }
  dict for {gate entries} $gates {
    foreach end [gate_ends [$block findInst $gate]] {
      if {[lsearch -exact $allowed $end] < 0} {
        error "ECO: reset gate $gate of slot $slot also reaches $end"
      }
    }
  }

  # An OR where a gate takes the reset, a NOR where it takes its inverse
  # Both take the reset from the net that already brings it to this slot, so
  # that no weak branch of the tree gains loads.
  set free [pin_net [find_register "u_send_engine.u_slot_table.slot_valid\[$slot\]"] QN]
  set values {}
  set reset_net ""
  dict for {gate entries} $gates {
    foreach entry $entries {
      lassign $entry iterm tree value
      lappend values $value
      if {$value && $reset_net eq ""} {
        set reset_net [$iterm getNet]
      }
    }
  }
  if {$reset_net eq ""} {
    lassign [centre_of $icg] slot_x slot_y
    set reset_net [tree_net $engine_root 1 $slot_x $slot_y]
  }

  # Buffer the free flag at its register
  # The flag also starts the slot table's search for a free slot, which is
  # among the block's longest paths, so it must not see the wire to the arbiter.
  set valid_flop [find_register "u_send_engine.u_slot_table.slot_valid\[$slot\]"]
  set free_copy [new_net deficit_free_$slot]
  set buffer [add_gate eco1_deficit_free_$slot BUFx2_ASAP7_75t_L [list A $free] $free_copy]
  lappend placed_at_driver [list $buffer $valid_flop]
  set free $free_copy
  set clear ""
  set keep ""
  if {[lsearch $values 1] >= 0} {
    set clear [new_net deficit_clear_$slot]
    lappend placed_by_loads [add_gate eco1_deficit_clear_$slot OR2x2_ASAP7_75t_L [list A $reset_net B $free] $clear]
  }
  if {[lsearch $values 0] >= 0} {
    set keep [new_net deficit_keep_$slot]
    lappend placed_by_loads [add_gate eco1_deficit_keep_$slot NOR2x2_ASAP7_75t_L [list A $reset_net B $free] $keep]
  }
  dict for {gate entries} $gates {
    foreach entry $entries {
      lassign $entry iterm tree value
      lappend touched_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect [expr {$value ? $clear : $keep}]
      incr rewired
    }
  }
}
puts "ECO: $rewired reset pins of the deficit logic moved to the slots' clear nets"

puts "ECO: [llength $added_cells] cells added to the netlist"

# Start each new cell at the centre of the cells that it connects
# Two rounds, so that cells that connect only new cells follow the others. The
# deficit gates start among the gates that they drive, so that their wires
# stay inside the slot's deficit logic, and the free flag's buffers at their
# registers.
proc net_centre {net self} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $self || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list $sum_x $sum_y $count]
}

foreach inst $added_cells {
  $inst setLocation [expr {round($eco_x)}] [expr {round($eco_y)}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
foreach entry $placed_at_driver {
  lassign $entry inst driver
  lassign [centre_of $driver] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
}
for {set round 0} {$round < 2} {incr round} {
  foreach inst $added_cells {
    if {[lsearch -exact -index 0 $placed_at_driver $inst] >= 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    set own_loads [expr {[lsearch -exact $placed_by_loads $inst] >= 0}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      if {$own_loads && ![$iterm isOutputSignal]} {
        continue
      }
      lassign [net_centre $net $inst] x y n
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count $n
    }
    if {$count > 0} {
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
}

# Take out the fill around each new cell, and lock every start cell
set window [dbu 4.0]
set reach_x_min 1e12
set reach_y_min 1e12
set reach_x_max -1e12
set reach_y_max -1e12
foreach new $added_cells {
  lassign [$new getLocation] x y
  set reach_x_min [expr {min($reach_x_min, $x - $window)}]
  set reach_y_min [expr {min($reach_y_min, $y - $window)}]
  set reach_x_max [expr {max($reach_x_max, $x + $window)}]
  set reach_y_max [expr {max($reach_y_max, $y + $window)}]
}
set removed_fill 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $reach_x_min || [$box xMin] > $reach_x_max || [$box yMax] < $reach_y_min || [$box yMin] > $reach_y_max} {
    continue
  }
  foreach new $added_cells {
    set location [$new getLocation]
    lassign $location x y
    if {[$box xMax] > $x - $window && [$box xMin] < $x + $window && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}
puts "ECO: $removed_fill fill cells taken out around the new cells"

array set start_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] < 0} {
    set start_status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
source flow/eco1_hold.tcl
set clock_blockages [block_clock_wires]
puts "ECO: [llength $clock_blockages] placement blockages over the clock nets' M1 and M2 wires"
detailed_placement
foreach blockage $clock_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
  if {[info exists start_status([$inst getName])]} {
    $inst setPlacementStatus $start_status([$inst getName])
  }
}
check_placement -verbose

# Hang each new flop on the clock leaf and the scan enable of the nearest
# configuration counter
proc nearest_counter {inst} {
  global counter_flops
  lassign [centre_of $inst] x y
  set best ""
  set best_distance -1
  foreach flop $counter_flops {
    lassign [centre_of $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

set clock_leaves {}
foreach flop $counter_insts {
  set neighbour [nearest_counter $flop]
  set leaf [pin_net $neighbour CLK]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [pin_net $neighbour SE]
  lappend touched_nets $leaf [pin_net $neighbour SE]
  lappend clock_leaves [$leaf getName]
}
set clock_leaves [lsort -unique $clock_leaves]
puts "ECO: new flops on clock leaves $clock_leaves"

# Each leaf must come from the clock port through buffers and inverters alone,
# because a gated leaf would drop counts and clears while its gate is closed.
foreach leaf $clock_leaves {
  set net [$block findNet $leaf]
  set depth 0
  while {[driver_of $net] ne "NULL"} {
    set driver [[driver_of $net] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      error "ECO: clock leaf $leaf passes $master [$driver getName]"
    }
    set net [pin_net $driver A]
    incr depth
  }
  if {[$net getName] ne "clk"} {
    error "ECO: clock leaf $leaf does not start at the clock port"
  }
  puts "ECO: clock leaf $leaf is [llength [[$block findNet $leaf] getITerms]] pins, $depth buffers from clk, no gate"
}

# Stitch the new flops into the chain of the nearest configuration counter
# They all go into one chain, right behind that counter, so the chains keep
# their number and order elsewhere; that chain grows by 16 flops.
set chain_file [open $start_chains]
set chain_lines [split [string trim [read $chain_file]] "\n"]
close $chain_file
set records {}
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    continue
  }
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} {
    error "ECO: unread line of $start_chains: $line"
  }
  lappend records [list $chain $position $name]
}
set sum_x 0
set sum_y 0
foreach flop $counter_insts {
  lassign [centre_of $flop] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set probe [lindex $counter_insts 0]
set anchor ""
set anchor_distance -1
foreach flop $counter_flops {
  lassign [centre_of $flop] fx fy
  set distance [expr {abs($fx - $sum_x / 16.0) + abs($fy - $sum_y / 16.0)}]
  if {$anchor_distance < 0 || $distance < $anchor_distance} {
    set anchor $flop
    set anchor_distance $distance
  }
}
set anchor_index [lsearch -exact -index 2 $records [$anchor getName]]
if {$anchor_index < 0} {
  error "ECO: [$anchor getName] is on no chain of $start_chains"
}
lassign [lindex $records $anchor_index] scan_chain anchor_position
puts "ECO: new flops go into chain $scan_chain behind [$anchor getName] at position $anchor_position"

# Order the new flops from the anchor, each to the nearest one left
set order {}
set left $counter_insts
set from $anchor
while {[llength $left] > 0} {
  lassign [centre_of $from] x y
  set best_index 0
  set best_distance -1
  foreach flop $left index [lsearch -all $left *] {
    lassign [centre_of $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_index $index
      set best_distance $distance
    }
  }
  set from [lindex $left $best_index]
  lappend order $from
  set left [lreplace $left $best_index $best_index]
}

# The flop after the anchor, or the scan output, takes the last new flop
set next_index [expr {$anchor_index + 1}]
if {$next_index < [llength $records] && [lindex $records $next_index 0] == $scan_chain} {
  set next_inst [$block findInst [lindex $records $next_index 2]]
  set next_term [$next_inst findITerm SI]
  set chain_net [$next_term getNet]
  $next_term disconnect
} else {
  set next_term [$block findBTerm "scan_out\[$scan_chain\]"]
  set chain_net [$next_term getNet]
  $next_term disconnect
}
lappend touched_nets $chain_net
foreach flop $order {
  [$flop findITerm SI] connect $chain_net
  set chain_net [pin_net $flop QN]
}
$next_term connect $chain_net
lappend touched_nets $chain_net

# Write the ECO's chain record
set chain_file [open $stage_dir/chains.txt w]
puts $chain_file "# chain position flop, from scan_in to scan_out"
set shift 0
foreach record $records {
  lassign $record chain position name
  if {$chain == $scan_chain && $position > $anchor_position} {
    set position [expr {$position + [llength $order]}]
  }
  puts $chain_file "$chain $position $name"
  if {$chain == $scan_chain && $position == $anchor_position} {
    foreach flop $order {
      incr position
      puts $chain_file "$chain $position [$flop getName]"
    }
  }
}
close $chain_file
puts "ECO: chain record $stage_dir/chains.txt"

# Connect the supplies of the new cells
global_connect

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
puts "ECO: [llength $touched] nets with changed pins, listed in $stage_dir/touched_nets.txt"
set touched_names $touched

global_route -end_incremental

# Route with every clock net that kept its pins held where it lies
# The router may move such a net to make way, so each one that it moved is
# put back and the signal wires around it are routed again.
source flow/eco1_hold.tcl
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [lsearch -exact $touched_names [$net getName]] < 0} {
    lappend held_nets [$net getName]
  }
}
puts "ECO: [llength $held_nets] clock nets held"
route_holding $held_nets $stage_dir

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $stage_dir/antenna.rpt

run_hook POST_DETAIL_ROUTE_TCL

# Record what the change added
set cell_file [open $stage_dir/cells_added.txt w]
foreach inst $added_cells {
  lassign [centre_of $inst] x y
  puts $cell_file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [micron $x] [micron $y]]
}
close $cell_file
puts "ECO: [llength $added_cells] cells added, listed in $stage_dir/cells_added.txt"

save_stage edit

# Report timing on the extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/rpe.spef
read_spef $stage_dir/rpe.spef
report_design_area
report_slack_by_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -through [get_pins -of_objects [get_cells eco1_*]] -path_delay max -scenes slow -format full > $stage_dir/timing.rpt
report_checks -through [get_pins -of_objects [get_cells eco1_*]] -path_delay min -scenes fast -format full >> $stage_dir/timing.rpt
