# Taps and power grid

source flow/open.tcl
load_stage pins

# Place taps, also at every row end so that short rows beside macros get one
tapcell -distance $tap_distance -tapcell_master $tapcell_master -endcap_master $tapcell_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, M7 straps as supply pins
define_pdn_grid -name core -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2.0}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2.0}]
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
  -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts to the deck's 45 nm, wider than the default array
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grid: M5 straps across the macros' M4 supply bars, tied to the M6 straps
proc add_sram_grid {name selection pitch} {
  global macro_halo_x macro_grid_halo_y strap_m5_width strap_m5_spacing
  define_pdn_grid -name $name -macro {*}$selection \
    -halo [list $macro_halo_x $macro_grid_halo_y $macro_halo_x $macro_grid_halo_y]
  add_pdn_stripe -grid $name -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $pitch -offset [expr {$pitch / 2.0}]
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}
if {[llength $macro_dense_instances] == 0} {
  add_sram_grid sram [list -cells $macro_master] $macro_strap_pitch
} else {
  # The macros named in macro_dense_instances get their straps at a pitch of
  # their own; each name is matched whole
  set dense {}
  set other {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set inst_name [$inst getName]
    set pattern "^[string map {. \\. \[ \\\[ \] \\\]} $inst_name]\$"
    if {[lsearch -exact $macro_dense_instances $inst_name] >= 0} {
      lappend dense $pattern
    } else {
      lappend other $pattern
    }
  }
  if {[llength $dense] != [llength $macro_dense_instances]} {
    error "macro_dense_instances names [llength $macro_dense_instances] macros, found [llength $dense]"
  }
  add_sram_grid sram [list -instances $other] $macro_strap_pitch
  add_sram_grid sram_dense [list -instances $dense] $macro_dense_strap_pitch
}

pdngen

run_hook POST_PDN_TCL
save_stage power_grid
