# Rehearsal change: the deficit hold bit and its per-slot clock gating

# Index the arbiter's slot cells by their plain names
array set slot_cell {}
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[string match "u_send_engine.u_arbiter.g_slot*" $plain]} {
    set slot_cell($plain) $inst
  }
}
set slot_count 0
while {[info exists slot_cell(u_send_engine.u_arbiter.g_slot\[$slot_count\].u_deficit_gate.g_cell.u_icg)]} {
  incr slot_count
}
if {$slot_count == 0} {
  error "ECO: no deficit clock gate found"
}
puts "ECO: $slot_count slots"

# Find the keep and load terms of the class enables
# Each enable bit's D input is the complement of (keep & QN) | (load & data QN),
# which sets the bit at reset. Keep is high when the bit holds and load when it
# takes the data, and both are low in reset. The new bit shares them.
proc select_terms {bit} {
  set flop [find_register "u_config.class_enable\[$bit\]"]
  set data_qn [pin_net [find_register "u_ingress.config_data\[$bit\]"] QN]
  set own_qn [pin_net $flop QN]
  set net [pin_net $flop D]
  set inversions 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "ECO: class_enable\[$bit\] has an undriven D cone"
    }
    set gate [$driver getInst]
    if {[is_inverter $gate]} {
      incr inversions
    } elseif {![is_buffer $gate]} {
      break
    }
    set net [pin_net $gate A]
  }
  set master [[$gate getMaster] getName]
  if {![regexp {^AO(I?)\d+x} $master -> inverting]} {
    error "ECO: class_enable\[$bit\] is loaded by $master, not an and-or gate"
  }
  if {$inverting eq "I"} {
    incr inversions
  }
  if {$inversions % 2 != 1} {
    error "ECO: class_enable\[$bit\] takes its and-or term in true polarity"
  }
  array set term {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend term([string index [[$iterm getMTerm] getName] 0]) [$iterm getNet]
    }
  }
  set keep ""
  set load ""
  foreach letter [array names term] {
    set plain {}
    foreach net $term($letter) {
      lappend plain [unbuffered $net]
    }
    set others [lsort -unique [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $plain $own_qn] $data_qn]]
    if {[lsearch -exact $plain $own_qn] >= 0 && [llength $others] == 1} {
      set keep [lindex $others 0]
    } elseif {[lsearch -exact $plain $data_qn] >= 0 && [llength $others] == 1} {
      set load [lindex $others 0]
    }
  }
  if {$keep eq "" || $load eq ""} {
    error "ECO: class_enable\[$bit\] has no keep and load terms in [$gate getName] ($master)"
  }
  return [list $keep $load]
}

lassign [select_terms 0] keep load
for {set bit 1} {$bit < 8} {incr bit} {
  if {[select_terms $bit] ne [list $keep $load]} {
    error "ECO: class_enable\[$bit\] has other keep and load terms than bit 0"
  }
}
puts "ECO: class enables keep on [$keep getName], load on [$load getName]"

# Registers that a net's logic cone reads
proc cone_registers {net} {
  set found [dict create]
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set found [regsub {\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] ""] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return [lsort [dict keys $found]]
}

# Find the address decode of 0x008 among the inputs of the load term's and-gate
# It is the input whose cone reads all twelve address registers and nothing else.
set load_gate [[driver_of $load] getInst]
if {![string match AND* [[$load_gate getMaster] getName]]} {
  error "ECO: the load term comes from [[$load_gate getMaster] getName], not an and-gate"
}
set address_registers {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_registers "u_ingress.config_address\[$bit\]"
}
set address_registers [lsort $address_registers]
set select ""
foreach iterm [$load_gate getITerms] {
  if {[$iterm isInputSignal] && [cone_registers [$iterm getNet]] eq $address_registers} {
    set select [$iterm getNet]
  }
}
if {$select eq ""} {
  error "ECO: no input of [$load_gate getName] decodes the address alone"
}
puts "ECO: address 0x008 decoded on [$select getName]"

# Find the one net that feeds the D inputs of all four read queue entries of a bit,
# with the gates that take it and the polarity in which they take it
proc entry_source {bit} {
  set shared {}
  set polarity {}
  set gates {}
  for {set entry 0} {$entry < 4} {incr entry} {
    set flop [find_register "u_completion.u_config_queue.entries\[$entry\]\[$bit\]"]
    set gate [[driver_of [pin_net $flop D]] getInst]
    set master [[$gate getMaster] getName]
    if {[regexp {^(AOI|OAI|NAND|NOR|INV)} $master]} {
      lappend polarity 0
    } elseif {[regexp {^(AO|OA|AND|OR|BUF)} $master]} {
      lappend polarity 1
    } else {
      error "ECO: queue entry $entry of bit $bit is driven by $master"
    }
    lappend gates $gate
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
  return [list [[ord::get_db_block] findNet [lindex $shared 0]] [lindex $polarity 0] $gates]
}

# Place the new bit among the class enables
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [centre_of [find_register "u_config.class_enable\[$bit\]"]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set enable_x [micron [expr {$sum_x / 8}]]
set enable_y [micron [expr {$sum_y / 8}]]

# Store the bit in a spare flop: keep & Q | load & data
# The flop gives only QN, so the terms are inverted and an OAI22 forms the sum.
set hold_flop [take_spare sdfh * $enable_x $enable_y]
set hold_group $spare_owner([$hold_flop getName])
set hold_qn [pin_net $hold_flop QN]
set data_qn [pin_net [find_register "u_ingress.config_data\[8\]"] QN]
set inverted {}
foreach {name net} [list keep $keep load $load] {
  set complement [complement_of $net]
  if {$complement eq "NULL"} {
    set complement [new_net hold_${name}_n]
    wire_spare [take_spare inv $hold_group $enable_x $enable_y] [list A $net] $complement
  }
  lappend inverted $complement
}
set hold_next [new_net hold_next]
wire_spare [take_spare oai22 $hold_group $enable_x $enable_y] \
  [list A1 [lindex $inverted 0] A2 $hold_qn B1 [lindex $inverted 1] B2 $data_qn] $hold_next
move_pin $hold_flop D $hold_next
puts "ECO: hold bit in [$hold_flop getName], QN on [$hold_qn getName]"

# Return the bit in bit 8 of a read of 0x008
# The queue's source of value bit 8 is merged with select & hold, in the
# polarity in which the queue takes it, and only the entries' gates move to it.
lassign [entry_source 33] value value_polarity entry_gates
lassign [centre_of [[driver_of $value] getInst]] x y
set value_x [micron $x]
set value_y [micron $y]
set read_gate [take_spare oai22 * $value_x $value_y]
set read_group $spare_owner([$read_gate getName])
set select_n [complement_of $select]
if {$select_n eq "NULL"} {
  set select_n [new_net read_select_n]
  wire_spare [take_spare inv $read_group $value_x $value_y] [list A $select] $select_n
}
set merged [new_net read_value_8]
if {$value_polarity} {
  set value_n [complement_of $value]
  if {$value_n eq "NULL"} {
    set value_n [new_net read_value_8_n]
    wire_spare [take_spare inv $read_group $value_x $value_y] [list A $value] $value_n
  }
  wire_spare $read_gate [list A1 $select_n A2 $hold_qn B1 $value_n] $merged
} else {
  set product_n [new_net read_value_8_product_n]
  wire_spare $read_gate [list A1 $select_n A2 $hold_qn B1 $value] $product_n
  wire_spare [take_spare inv $read_group $value_x $value_y] [list A $product_n] $merged
}
foreach gate $entry_gates {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [unbuffered [$iterm getNet]] eq $value} {
      move_pin $gate [[$iterm getMTerm] getName] $merged
    }
  }
}
puts "ECO: value bit 8 from [$value getName] (polarity $value_polarity) merged on [$merged getName]"

# Carry the hold bit to the arbiter through two buffers
# The deficit gates lie about 150 um from the configuration unit, so a buffer
# beside the flop drives the trunk and one among the slots drives the 32 gates.
set sum_x 0
set sum_y 0
for {set slot 0} {$slot < $slot_count} {incr slot} {
  lassign [centre_of $slot_cell(u_send_engine.u_arbiter.g_slot\[$slot\].u_deficit_gate.g_cell.u_icg)] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set slots_x [micron [expr {$sum_x / $slot_count}]]
set slots_y [micron [expr {$sum_y / $slot_count}]]
set hold_trunk [new_net hold_trunk]
wire_spare [take_spare buf $hold_group $enable_x $enable_y] [list A $hold_qn] $hold_trunk
set hold_slots [new_net hold_slots]
wire_spare [take_spare buf general $slots_x $slots_y] [list A $hold_trunk] $hold_slots

# Gate each slot's deficit clock: enable & ~(hold & slot valid)
# The slot's valid flop gives QN, the free flag, which a buffer beside it
# repeats towards the deficit logic, so the lookup's load on it stays as it was.
for {set slot 0} {$slot < $slot_count} {incr slot} {
  set slot_name [format %02d $slot]
  set gate $slot_cell(u_send_engine.u_arbiter.g_slot\[$slot\].u_deficit_gate.g_cell.u_icg)
  set enable [pin_net $gate ENA]
  set valid_flop [find_register "u_send_engine.u_slot_table.slot_valid\[$slot\]"]
  lassign [centre_of $valid_flop] x y
  set valid_x [micron $x]
  set valid_y [micron $y]
  lassign [centre_of $gate] x y
  set gate_x [micron $x]
  set gate_y [micron $y]

  set free [new_net slot${slot_name}_free]
  wire_spare [take_spare buf s${slot_name}v $valid_x $valid_y] [list A [pin_net $valid_flop QN]] $free
  set enable_n [new_net slot${slot_name}_enable_n]
  wire_spare [take_spare inv s${slot_name}d $gate_x $gate_y] [list A $enable] $enable_n
  set held [new_net slot${slot_name}_held]
  wire_spare [take_spare nor2 s${slot_name}d $gate_x $gate_y] [list A $hold_slots B $free] $held
  set gated [new_net slot${slot_name}_enable]
  wire_spare [take_spare nor2 s${slot_name}d $gate_x $gate_y] [list A $enable_n B $held] $gated
  move_pin $gate ENA $gated
}
puts "ECO: $slot_count deficit clock gates take the hold"
