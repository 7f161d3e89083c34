# Deliberate test bug: a spare removed, or a spare input left floating, in the final database

set build_dir build/rpe_spares
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set fault [expr {[info exists ::env(SPARE_FAULT)] ? $::env(SPARE_FAULT) : ""}]
set odb_file $build_dir/final/rpe.odb
read_db $odb_file
set block [ord::get_db_block]

# Find a named spare, or stop
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "spare_fault: no $name in the database"
    exit 1
  }
  return $inst
}

# Lift dont_touch for the edit, since the database refuses to change a dont_touch cell or net
switch -- $fault {
  removed {
    set inst [spare spare_g00_nand2_1]
    set net [$block findNet spare_g00_tie_lo]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $inst
    $net setDoNotTouch 1
    puts "spare_fault: spare_g00_nand2_1 removed"
  }
  floating {
    set inst [spare spare_g00_nand2_0]
    set iterm [$inst findITerm B]
    set net [$iterm getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    puts "spare_fault: spare_g00_nand2_0/B cut from [$net getName]"
  }
  default {
    puts "spare_fault: SPARE_FAULT must be removed or floating, not '$fault'"
    exit 1
  }
}

write_db $odb_file
puts "spare_fault: wrote $odb_file"
