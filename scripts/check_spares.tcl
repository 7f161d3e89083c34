# Spare cell check of the ECO-ready base

source flow/open.tcl

# Planned groups by kind
# The grid count is a setting of the layout (spare_general_groups).
set planned_groups [dict create general $spare_general_groups slot_valid $spare_slot_count slot_deficit $spare_slot_count]
foreach {unit parts} $spare_dense_units {
  dict set planned_groups dense_$unit $parts
}

# Largest distance of a spare's centre from its group's place, in um
# Detailed placement left every group but two within 2.7 um of its place in the
# base's layouts so far. Groups around the inner corner (one of u_command's, and
# g13) were spread over up to 8.5 um, so the bound is 10 um, still well under
# half the 25 um grid pitch.
set place_bound 10.0

set passed {}
set failed {}
proc check_item {name ok detail} {
  global passed failed
  if {$ok} {
    lappend passed $name
    puts "PASS $name: $detail"
  } else {
    lappend failed $name
    puts "FAIL $name: $detail"
  }
}

proc verdict {} {
  global passed failed
  set total [expr {[llength $passed] + [llength $failed]}]
  if {[llength $failed] > 0} {
    puts "check-spares: FAIL [llength $failed] of $total items ([join $failed {, }])"
    exit 1
  }
  puts "check-spares: PASS $total of $total items"
  exit 0
}

# Name the first few offenders of an item
proc offenders {list} {
  set shown [join [lrange $list 0 4] ", "]
  if {[llength $list] > 5} {
    append shown ", and [expr {[llength $list] - 5}] more"
  }
  return $shown
}

# Follow a net back through buffers and inverters to what drives it
# The result is the source ({port NAME}, {pin INST PIN} or none), the number
# of inverters passed and the number of levels.
proc net_source {net} {
  set inversions 0
  for {set level 0} {$level < 64} {incr level} {
    if {$net eq "NULL"} {
      return [list none $inversions $level]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [list port [$bterm getName]] $inversions $level]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none $inversions $level]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> family]} {
      return [list [list pin [$inst getName] [[$driver getMTerm] getName]] $inversions $level]
    }
    if {$family eq "INV"} {
      incr inversions
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list loop $inversions $level]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
}

# Check the inputs
set odb_file $build_dir/final/rpe.odb
set groups_file $build_dir/spares/groups.txt
set chains_file $build_dir/scan_stitch/chains.txt
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne ""} {
  set chains_file $::env(SCAN_CHAINS)
}
set missing {}
foreach path [list $odb_file $groups_file $chains_file] {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  check_item inputs 0 "missing [join $missing { }]"
  verdict
}
puts "check-spares: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
array set spare_master $spare_masters

# Read the planned groups
set groups {}
set kind_counts [dict create]
set unparsed {}
set reader [open $groups_file]
while {[gets $reader line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 5 || ![string is double -strict [lindex $words 2]] || ![string is double -strict [lindex $words 3]]} {
    lappend unparsed $line
    continue
  }
  lappend groups $words
  dict incr kind_counts [lindex $words 1]
}
close $reader
puts "check-spares: [llength $groups] groups in $groups_file"

# Hold the groups to the plan
set problems [lmap line $unparsed {string cat "unparsed: $line"}]
dict for {kind number} $planned_groups {
  set found [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
  if {$found != $number} {
    lappend problems "$found $kind groups of $number"
  }
}
dict for {kind number} $kind_counts {
  if {![dict exists $planned_groups $kind]} {
    lappend problems "$number groups of unplanned kind $kind"
  }
}
set planned_cells {}
foreach group $groups {
  lassign $group name kind
  switch -- $kind {
    slot_valid {set mix $spare_slot_valid_mix}
    slot_deficit {set mix $spare_slot_deficit_mix}
    default {set mix $spare_general_mix}
  }
  set expected [list "${spare_prefix}_${name}_tie"]
  foreach {spare_kind number} $mix {
    for {set index 0} {$index < $number} {incr index} {
      lappend expected "${spare_prefix}_${name}_${spare_kind}_$index"
    }
  }
  if {[lsort $expected] ne [lsort [lrange $group 4 end]]} {
    lappend problems "$name lists [llength [lrange $group 4 end]] cells, its mix $mix"
  }
  foreach cell $expected {
    lappend planned_cells [list $cell $group]
  }
}
check_item groups [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [offenders $problems] :
  "[llength $groups] groups, [join [lmap {kind number} $planned_groups {string cat "$kind $number"}] {, }]"}]

# Count the spares by group and kind
set spares {}
set missing {}
set planned_names [dict create]
foreach entry $planned_cells {
  lassign $entry cell group
  dict set planned_names $cell 1
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    lappend missing "$cell missing"
  } else {
    lappend spares [list $inst $group]
  }
}
set extra {}
foreach inst [$block getInsts] {
  if {[string match "${spare_prefix}_*" [$inst getName]] && ![dict exists $planned_names [$inst getName]]} {
    lappend extra "[$inst getName] unplanned"
  }
}
set by_kind [dict create]
foreach entry $spares {
  regexp "^${spare_prefix}_[lindex $entry 1 0]_(\[a-z0-9\]+)" [[lindex $entry 0] getName] -> spare_kind
  dict incr by_kind $spare_kind
}
set problems [concat $missing $extra]
check_item count [expr {[llength $problems] == 0}] \
  "[expr {[llength $problems] ? "[offenders $problems], " : ""}][llength $spares] of [llength $planned_cells] spares\
  ([join [lmap kind [lsort [dict keys $by_kind]] {string cat "$kind [dict get $by_kind $kind]"}] {, }])"

# Sort the spares into ties, gates and flops by the kind in their names
set ties {}
set gates {}
set flops {}
set wrong_master {}
foreach entry $spares {
  lassign $entry inst group
  regexp "^${spare_prefix}_[lindex $group 0]_(\[a-z0-9\]+)" [$inst getName] -> spare_kind
  set master [[$inst getMaster] getName]
  if {$master ne $spare_master($spare_kind)} {
    lappend wrong_master "[$inst getName] is $master"
  }
  switch -- $spare_kind {
    tie {lappend ties $entry}
    sdfh {lappend flops $entry}
    default {lappend gates $entry}
  }
}
check_item master [expr {[llength $wrong_master] == 0}] [expr {[llength $wrong_master] ? [offenders $wrong_master] :
  "[llength $ties] ties, [llength $gates] gates and [llength $flops] flops of their kinds' masters"}]

# Place every spare near its group's planned place
set far {}
set worst 0.0
set worst_cell ""
foreach entry $spares {
  lassign $entry inst group
  lassign $group name kind x y
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    lappend far "[$inst getName] [$inst getPlacementStatus]"
    continue
  }
  set box [$inst getBBox]
  set distance [expr {max(abs(([micron [$box xMin]] + [micron [$box xMax]]) / 2.0 - $x),
                          abs(([micron [$box yMin]] + [micron [$box yMax]]) / 2.0 - $y))}]
  if {$distance > $worst} {
    set worst $distance
    set worst_cell [$inst getName]
  }
  if {$distance > $place_bound} {
    lappend far [format "%s %.2f um from %s" [$inst getName] $distance $name]
  }
}
check_item place [expr {[llength $far] == 0}] [format "%s%d spares placed within %.1f um of their group's place, worst %.2f um (%s)" \
  [expr {[llength $far] ? "[offenders $far], " : ""}] [expr {[llength $spares] - [llength $far]}] $place_bound $worst $worst_cell]

# Drive each group's tie net from its own tie cell alone
set problems {}
foreach entry $ties {
  lassign $entry inst group
  set name [lindex $group 0]
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [$net getName] ne "${spare_prefix}_${name}_tie_lo"} {
    lappend problems "[$inst getName]/L on [net_name $net]"
    continue
  }
  set drivers [llength [$net getBTerms]]
  set foreign {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
    if {![string match "${spare_prefix}_${name}_*" [[$iterm getInst] getName]]} {
      lappend foreign [[$iterm getInst] getName]
    }
  }
  if {$drivers != 1} {
    lappend problems "[$net getName] has $drivers drivers"
  }
  if {[llength $foreign] > 0} {
    lappend problems "[$net getName] reaches [lindex $foreign 0]"
  }
}
check_item tie [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [offenders $problems] :
  "[llength $ties] tie nets, each driven by its group's $spare_master(tie) alone"}]

# Tie every gate input and every flop's D to the group's own tie net
set problems {}
set tied 0
foreach entry [concat $gates $flops] {
  lassign $entry inst group
  set tie_net "${spare_prefix}_[lindex $group 0]_tie_lo"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[string match SDF* [[$inst getMaster] getName]] && [$mterm getName] ne "D"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $tie_net} {
      lappend problems "[$inst getName]/[$mterm getName] on [net_name $net]"
    } else {
      incr tied
    }
  }
}
check_item "tied inputs" [expr {[llength $problems] == 0}] \
  "[expr {[llength $problems] ? "[offenders $problems], " : ""}]$tied inputs on their group's tie net"

# Leave every gate output unloaded
set problems {}
set outputs 0
foreach entry $gates {
  set inst [lindex $entry 0]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}
check_item "open outputs" [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [offenders $problems] :
  "$outputs gate outputs with no load"}]

# Read the chain record
set record [dict create]
set flop_at [dict create]
set reader [open $chains_file]
while {[gets $reader line] >= 0} {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position flop]} {
    dict set record $flop [list $chain $position]
    dict set flop_at "$chain $position" $flop
  }
}
close $reader
puts "check-spares: [dict size $record] flops in $chains_file"

# Hold every spare flop's scan enable, clock and chain links
set enable_problems {}
set clock_problems {}
set chain_problems {}
set deepest 0
foreach entry $flops {
  set inst [lindex $entry 0]
  set name [$inst getName]
  lassign [net_source [[$inst findITerm SE] getNet]] source inversions
  if {$source ne [list port scan_en] || $inversions % 2} {
    lappend enable_problems "$name/SE from [join $source { }]"
  }
  lassign [net_source [[$inst findITerm CLK] getNet]] source inversions levels
  if {$source ne [list port $spare_clock_net] || $inversions % 2} {
    lappend clock_problems "$name/CLK from [join $source { }]"
  }
  set deepest [expr {max($deepest, $levels)}]

  # Its scan input must come from the flop before it, and its output reach the one after it
  if {![dict exists $record $name]} {
    lappend chain_problems "$name not in the chain record"
    continue
  }
  lassign [dict get $record $name] chain position
  set previous [list port "scan_in\[$chain\]"]
  if {$position > 0} {
    set previous [list pin [dict get $flop_at "$chain [expr {$position - 1}]"] QN]
  }
  set source [lindex [net_source [[$inst findITerm SI] getNet]] 0]
  if {$source ne $previous} {
    lappend chain_problems "$name/SI from [join $source { }]"
  }
  set next_key "$chain [expr {$position + 1}]"
  if {[dict exists $flop_at $next_key]} {
    set next_inst [$block findInst [dict get $flop_at $next_key]]
    set next_net [expr {$next_inst eq "NULL" ? "NULL" : [[$next_inst findITerm SI] getNet]}]
  } else {
    set next_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  }
  if {[lindex [net_source $next_net] 0] ne [list pin $name QN]} {
    lappend chain_problems "$name/QN does not reach position [lindex $next_key 1] of chain $chain"
  }
}
check_item "scan enable" [expr {[llength $enable_problems] == 0}] [expr {[llength $enable_problems] ? [offenders $enable_problems] :
  "[llength $flops] flops with SE on the scan_en tree"}]
check_item clock [expr {[llength $clock_problems] == 0}] [expr {[llength $clock_problems] ? [offenders $clock_problems] :
  "[llength $flops] flops clocked from $spare_clock_net, at most $deepest buffer levels down"}]
check_item "scan chain" [expr {[llength $chain_problems] == 0}] [expr {[llength $chain_problems] ? [offenders $chain_problems] :
  "[llength $flops] flops linked in their chains as recorded"}]

# Keep repair off the gates, ties and tie nets, and leave the flops to the clock tree
set problems {}
foreach entry [concat $ties $gates] {
  set inst [lindex $entry 0]
  if {![$inst isDoNotTouch]} {
    lappend problems "[$inst getName] not dont_touch"
  }
}
foreach entry $ties {
  set net [[[lindex $entry 0] findITerm L] getNet]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    lappend problems "[$net getName] not dont_touch"
  }
}
foreach entry $flops {
  set inst [lindex $entry 0]
  if {[$inst isDoNotTouch]} {
    lappend problems "[$inst getName] dont_touch"
  }
}
check_item dont_touch [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [offenders $problems] :
  "[expr {[llength $ties] + [llength $gates]}] gates and ties and their tie nets dont_touch, [llength $flops] flops free"}]

verdict
