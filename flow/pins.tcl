# Pin placement

source flow/open.tcl
load_stage macros

set block [ord::get_db_block]
source flow/regions.tcl
set margin $pin_corner_margin

# Find the track nearest a coordinate, across the layer's direction
proc track_near {layer_name value} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(([dbu $value] - $origin) / double($step))}]
  return [list [micron [expr {$origin + $index * $step}]] [micron $step]]
}

# Spread pins evenly over a stretch of one edge, on whole tracks
proc edge_pins {names layer_name edge from to} {
  global corner_x corner_y width height pin_length
  set count [llength $names]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set wire [micron [$layer getWidth]]
  set step [lindex [track_near $layer_name $from] 1]
  set pitch [expr {floor(($to - $from) / $count / $step) * $step}]
  if {$pitch < $step} {
    error "$count pins do not fit on $edge from $from to $to"
  }
  set start [expr {($from + $to - ($count - 1) * $pitch) / 2.0}]
  set half [expr {$pin_length / 2.0}]
  foreach name $names {
    set along [lindex [track_near $layer_name $start] 0]
    switch $edge {
      north { set location [list $along [expr {$height - $half}]] }
      south { set location [list $along $half] }
      notch_south { set location [list $along [expr {$corner_y - $half}]] }
      west { set location [list $half $along] }
      notch_west { set location [list [expr {$corner_x - $half}] $along] }
    }
    if {$edge in {north south notch_south}} {
      set size [list $wire $pin_length]
    } else {
      set size [list $pin_length $wire]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    set start [expr {$start + $pitch}]
  }
  puts [format "  %-12s %4d pins on %-5s %8.3f to %8.3f, pitch %.3f" $edge $count $layer_name $from $to $pitch]
}

# List port bits by prefix, in bit order
proc port_bits {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $prefix $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

puts "Pin placement"

# Read the transmit pipeline's pin order
set order_channel [open $pin_order_file]
set transmit_order {}
foreach line [split [read $order_channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend transmit_order $line
  }
}
close $order_channel
set transmit_ports [lsort [concat [port_bits put_out_*] [port_bits cts_out_*]]]
if {[lsort $transmit_order] ne $transmit_ports} {
  error "$pin_order_file does not list the put_out_ and cts_out_ ports exactly once each"
}
set put_order [lsearch -all -inline $transmit_order put_out_*]
set cts_order [lsearch -all -inline $transmit_order cts_out_*]

# Put bus on the west half of the north edge, east of the send-context strip
set strip_east [lindex [macro_box "*sc_bank*"] 2]
set half_edge [expr {$corner_x / 2.0}]
edge_pins $put_order $pin_layer_horizontal_edge north [expr {$strip_east + $margin}] [expr {$half_edge - $margin / 2.0}]

# CTS bus on the east half of the north edge
edge_pins $cts_order $pin_layer_horizontal_edge north [expr {$half_edge + $margin / 2.0}] [expr {$corner_x - $margin}]

# Packet parser on the south edge, east of the grant queue
set packet_ports [concat pkt_in_valid pkt_in_ready [port_bits pkt_in_data*]]
edge_pins $packet_ports $pin_layer_horizontal_edge south [expr {$gq_east + $margin}] [expr {$width - $margin}]

# Host commands on the notch's west edge, next to the inner corner
set command_ports [concat cmd_in_valid cmd_in_ready [port_bits cmd_in_data*]]
edge_pins $command_ports $pin_layer_vertical_edge notch_west [expr {$corner_y + $margin}] $hub_top

# Completions on the notch's south edge, east of the hub
set completion_ports [concat cpl_out_valid cpl_out_ready [port_bits cpl_out_data*]]
edge_pins $completion_ports $pin_layer_horizontal_edge notch_south [expr {$corner_x + $hub_depth}] [expr {$width - $margin}]

# Clock, reset and scan enable in the gap between send-context banks 1 and 2
set gap_bottom [lindex [macro_box "*sc_bank1_*"] 3]
set gap_top [lindex [macro_box "*sc_bank2_*"] 1]
set gap_middle [expr {($gap_bottom + $gap_top) / 2.0}]
edge_pins {rst_n clk scan_en} $pin_layer_vertical_edge west [expr {$gap_middle - 1.5}] [expr {$gap_middle + 1.5}]

# Scan ports on the west edge, one pair to each chain's band of rows
set core [$block getCoreArea]
set band [expr {([micron [$core yMax]] - [micron [$core yMin]]) / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set middle [expr {[micron [$core yMin]] + ($chain + 0.5) * $band}]
  edge_pins [list "scan_out\[$chain\]" "scan_in\[$chain\]"] $pin_layer_west_scan west [expr {$middle - 0.5}] [expr {$middle + 0.5}]
}

# Every port must have a place
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "Port [$bterm getName] has no pin placement"
  }
}

run_hook POST_PIN_PLACE_TCL
save_stage pins
