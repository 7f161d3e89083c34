# Scan flop swap

source flow/open.tcl
load_stage power_grid

set db [ord::get_db]
set block [ord::get_db_block]
array set scan_twin $scan_swap
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "No scan_en net"
}

# Connect a new instance's pin to a net
proc hook_up {inst pin net} {
  [$inst findITerm $pin] connect $net
}

puts "Scan flop swap"
set swapped 0
set inverted 0
array set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists scan_twin($name)]} {
    if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
      error "No scan twin for [$inst getName] ($name)"
    }
    continue
  }

  # Note the flop's nets
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_pin [expr {[$master findMTerm QN] ne "NULL" ? "QN" : "Q"}]
  set output_net [[$inst findITerm $output_pin] getNet]

  # Replace it by its twin under the same name
  set inst_name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($name)] "$inst_name.scan_twin"]
  odb::dbInst_destroy $inst
  $twin rename $inst_name
  hook_up $twin CLK $clock_net
  hook_up $twin SE $scan_enable
  if {$output_net ne "NULL"} {
    hook_up $twin QN $output_net
  }

  # A Q flop keeps its polarity through an inverter on D, since SDFH has QN only
  if {$output_pin eq "Q"} {
    set inverted_net [odb::dbNet_create $block "$inst_name.data_inverted"]
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] "$inst_name.data_inverter"]
    hook_up $inverter A $data_net
    hook_up $inverter Y $inverted_net
    hook_up $twin D $inverted_net
    incr inverted
  } else {
    hook_up $twin D $data_net
  }
  incr swapped
  incr by_master($name)
}
foreach name [lsort [array names by_master]] {
  puts [format "  %-24s -> %-22s %6d" $name $scan_twin($name) $by_master($name)]
}
puts "  $swapped flops swapped, $inverted through an inverter on D"

# Check every clock gate's test enable
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "Clock gate [$inst getName] has its test enable off scan_en"
    }
  }
}
puts "  $gates clock gates with their test enable on scan_en"

global_connect

run_hook POST_SCAN_SWAP_TCL
save_stage scan_swap
