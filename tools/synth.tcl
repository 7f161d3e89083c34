# Gazania-RPE synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out $out/reports
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner
# The first library sets the units, so the cells come before the macros, whose Liberty is in ns and pF.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Bar flops without a scan twin, and the cells that the router's platform bars
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name and polarity
# Registers that are constant or equal from reset on stay too, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESET)

# Group the cells by module for the area report, while logic is still optimised across the borders
set_keep_hierarchy -all -across

# Read the RTL
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
link_design $top

# Keep the clock gates that the RTL places
# An enable that is always on would otherwise let synthesis drop its gate.
set clock_gates [get_cells -hierarchical *u_icg]
puts "synth: [llength $clock_gates] instantiated clock gates kept"
set_dont_touch $clock_gates

# Read the constraints
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# Synthesize
# The stages guide the equivalence check of this netlist. SYNTH_EFFORT, where a
# configuration sets it, chooses the effort; the others build at the default.
file delete -force $out/stages
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    set effort [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort -stages $out/stages

# Write the netlist and the reference for the equivalence check
# Made-up names start with their module's path, so that layout can tell the cells of each unit.
write_netlist -flat -paths $out/$top.v
write_reference -findings $out/reports/reference_findings.txt $out/${top}_reference.v

# Report
report_results > $out/reports/results.rpt
report_cell_usage > $out/reports/cells_by_module.rpt
report_cell_usage -flat > $out/reports/cells.rpt
report_design_area > $out/reports/area.rpt
report_estimate -path_count 4 > $out/reports/estimate.rpt
report_checks -path_count 20 > $out/reports/checks.rpt
report_check_types > $out/reports/electrical.rpt
report_memories > $out/reports/memories.rpt
report_self_check > $out/reports/self_check.rpt
write_register_record $out/reports/registers.tsv

# Count the cells as sign-off does, buffers, ties and macros aside
set counts [dict create cells 0 buffers 0 ties 0 inverters 0 registers 0 clock_gates 0 macros 0 slvt 0]
set areas [dict create cells 0.0 macros 0.0]
set by_instance [dict create]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    set path [lrange [split [get_full_name $cell] ./] 0 end-1]
    set unit [expr {[llength $path] ? [join [lrange $path 0 1] .] : "(top)"}]
    if {![dict exists $by_instance $unit]} {
        dict set by_instance $unit {0 0.0}
    }
    lassign [dict get $by_instance $unit] unit_count unit_area
    dict set by_instance $unit [list [expr {$unit_count + 1}] [expr {$unit_area + $area}]]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[string match {BUF*} $master] || [string match {HB*} $master]} {
        dict incr counts buffers
    }
    if {[string match {TIE*} $master]} {
        dict incr counts ties
    }
    if {[string match {INV*} $master]} {
        dict incr counts inverters
    }
    if {[string match {DFF*} $master]} {
        dict incr counts registers
    }
    if {[string match {ICG*} $master]} {
        dict incr counts clock_gates
    }
    if {[string match {*_SL} $master]} {
        dict incr counts slvt
    }
}
set logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]

# Sum each module's own cells over its instances, from the report by module
set own [dict create]
set children [dict create]
set stream [open $out/reports/cells_by_module.rpt r]
foreach line [split [read $stream] \n] {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
        dict set children $module {}
        set in_submodules 0
        continue
    }
    if {$module eq "design hierarchy"} {
        continue
    }
    if {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count area]} {
        dict set own $module [list $count $area]
    }
    if {[regexp {^\s+\d+\s+- submodules$} $line]} {
        set in_submodules 1
    } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child]} {
        dict lappend children $module $child $count
    }
}
close $stream

proc add_instances {module count} {
    upvar instances instances children children
    dict incr instances $module $count
    foreach {child times} [dict get $children $module] {
        add_instances $child [expr {$count * $times}]
    }
}
set instances [dict create]
add_instances $top 1

set stream [open $out/reports/summary.rpt w]
puts $stream "design $top [join $::env(SYNTH_PARAMETERS)]"
puts $stream "cells [dict get $counts cells] (macros aside)"
puts $stream "logic_cells $logic_cells (buffers and ties aside)"
foreach kind {buffers ties inverters registers clock_gates macros} {
    puts $stream "$kind [dict get $counts $kind]"
}
puts $stream [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $stream [format "cell_area_um2 %.1f" [dict get $areas cells]]
puts $stream [format "macro_area_um2 %.1f" [dict get $areas macros]]
puts $stream [format "report_slack_ps %.1f (ideal clocks, wires by fan-out; FLOW-040 in the log gives the layout estimate)" [worst_slack -max]]
puts $stream ""
puts $stream [format "%-32s %9s %8s %12s" module instances cells area_um2]
set rows [dict create]
dict for {module times} $instances {
    lassign [dict get $own $module] count area
    regsub {(\$|__).*} $module {} name
    if {![dict exists $rows $name]} {
        dict set rows $name {0 0 0.0}
    }
    lassign [dict get $rows $name] all_times all_count all_area
    dict set rows $name [list [expr {$all_times + $times}] [expr {$all_count + $times * $count}] [expr {$all_area + $times * $area}]]
}
set table {}
dict for {name row} $rows {
    lappend table [list $name {*}$row]
}
foreach row [lsort -real -decreasing -index 3 $table] {
    puts $stream [format "%-32s %9d %8d %12.1f" {*}$row]
}
puts $stream ""
puts $stream [format "%-42s %8s %12s" instance cells area_um2]
set table {}
dict for {unit row} $by_instance {
    lappend table [list $unit {*}$row]
}
foreach row [lsort -real -decreasing -index 2 $table] {
    puts $stream [format "%-42s %8d %12.1f" {*}$row]
}
close $stream
puts "synth: summary in $out/reports/summary.rpt"
