# Gazania-RPE layout settings

# Design and kit
set design rpe
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeregfile_128x64
set macro_lefs [list $platform_dir/lef/$macro_master.lef]
set site asap7sc7p5t
set thread_count 4

# Slow corner libraries, LVT base and SLVT
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
# The SRAM has a typical view only, so it stands in at every corner.
lappend slow_libs $platform_dir/lib/NLDM/$macro_master.lib

# Cells that repair may not add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1_*}

# Floorplan
# The die is a W x H box less the north-east notch, and the core is the
# same L inset by core_margin. Standard cells with the scan flop allowance
# and the macros fill core_utilization of the L.
set core_utilization 0.52
set aspect_ratio 1.0
set notch_width_fraction 0.40
set notch_height_fraction 0.45
set core_margin 2.16
# Outline grid: 40 sites by 8 rows, also a whole number of M4 and M5 pitches
set outline_grid 2.16

# Outline in um, frozen at RTL freeze
# These are the values that the floorplan derived from the netlist of the frozen RTL
# (commit 4a8a98d). Empty values make it derive the outline from the netlist again.
set die_width 205.20
set die_height 205.20
set notch_x 123.12
set notch_y 112.32

# Macro grid: 8 sites by 9 M5 pitches in x, 8 rows by 45 M4 pitches in y
set macro_grid_x 0.432
set macro_grid_y 2.16

# Street between facing macro columns. Five hold buffers on each of the 80
# timed inputs of both macros are 800 cells of about 0.07 um2, 56 um2 in a
# street 33.6 um high, a fifth of its rows; the 300 signal pins of the pair
# escape on M4 into its 216 M5 tracks and leave on M6 over the macros.
set macro_street 10.368
# Row-free gap between macro backs, no pins there
set macro_back_gap 2.16
# Logic column between the send-context strip and the receive macros
set macro_logic_gap 15.12
# Vertical gap between the two row banks of a south-arm pair
set macro_bank_gap 2.16
# Rows are kept this far from macro edges
set macro_halo_x 0.864
set macro_halo_y 1.08

# Region bounds in um for pins, the density table and the checks: the hub
# reaches hub_depth round the notch corner, and the egress band along the
# north edge of the west arm is north_band deep
set hub_depth 30.24
set north_band 21.6

# Pins
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set pin_layer_west_scan M6
set pin_order_file flow/transmit_pin_order.txt
# Keep this far from the die corners and from the send-context strip
set pin_corner_margin 2.16
set pin_length 0.5

# Power grid
set tapcell_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set rail_pitch 0.54
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m7_width 0.544
set strap_m7_spacing 0.16
set strap_m7_pitch 10.8
set macro_strap_pitch 2.16
# Macros whose M5 straps stand at a pitch of their own, and that pitch; none
set macro_dense_instances {}
set macro_dense_strap_pitch 2.16
# Core straps stop this far from a macro, inside its row halo, so that
# the last rail below it still meets a strap
set macro_grid_halo_y 0.54
set top_supply_layer M7

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Scan
set scan_chain_count 12
# Plain flop and its scan twin; DFFHQx4 keeps Q and so takes an inverter
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
  DFFHQx4_ASAP7_75t_L SDFHx4_ASAP7_75t_L
  DFFHQx4_ASAP7_75t_SL SDFHx4_ASAP7_75t_SL
}
set scan_inverter INVx1_ASAP7_75t_L
# Width in um of the windows in which a chain keeps the flops of one clock net
# together; 0 orders each half band by x alone
set scan_clock_window 0
# Reorder each half of a chain by clock leaf once the tree is built; 0 keeps the
# stitch's order
set scan_leaf_order 0

# Placement
# Stations of the buses that cross the inner corner, placed in its region
set corner_stations {
  u_station_cts_0
  u_send_engine.u_grant_queue.u_station_window_0
  u_station_ctsout_0
  u_station_cmd_0
  u_station_cpl_0
  u_station_cfg_0
}
set place_density 0.60
# Weight of the bus port nets in global placement, against 1 for the rest
set port_net_weight 8
set max_placed_utilization 0.60

# Threads of the clock tree, routing and hand-off stages
set back_end_thread_count 8

# Corners
# Setup is repaired at the slow corner, hold at the slow and the fast one, and
# the clock slew limit is read at the typical one. The SRAM's typical view
# stands in at every corner.
foreach {corner process} {typical TT fast FF} {
  set ${corner}_libs {}
  foreach vt {LVT SLVT} {
    lappend ${corner}_libs \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  lappend ${corner}_libs $platform_dir/lib/NLDM/$macro_master.lib
}
set corners {slow typical fast}
set rc_rules $platform_dir/rcx_patterns.rules

# Buffer at each port that meets logic
set port_buffer BUFx4_ASAP7_75t_L
# Also keep a buffer or inverter that synthesis left alone on a port net
# Release 1.0 leaves these free, and its repair never moved one onto logic.
set keep_port_drivers 0

# Clock tree
# Clock wires are estimated on M5 and the trunk is routed on M5 to M7, since
# the platform's default clock wire (51 ohm/um) is well above M5's 19.
set clock_wire_layer M5
set clock_routing_layers M5-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Skew bound and slew aim of the tree, and the clock slew limit at typical, in ps.
# The router takes the bound and the aim as options of its own, given by a hook.
set clock_max_skew 40
set clock_max_slew 60
set clock_slew_limit 60
# A clock gate with more direct loads than this gets a buffer below it
set clock_gate_direct_loads 4
set clock_gate_buffer BUFx6f_ASAP7_75t_L
# Hold margin over the 10 ps uncertainty, in ps
# The block keeps 6 ps of hold at every corner for flat timing at the NIC top,
# and the flow's extraction read fast-corner hold up to 2 ps better than the
# sign-off's in run R008, so the repairs aim at 10.
set hold_margin 10
set setup_margin 0
# Hold margin of the ECO on the extracted routes, in ps
set eco_hold_margin 10
# Share of the paths with slack whose area the clock tree stage takes back
# after setup repair, in percent; empty takes none back
set setup_recover_percent {}
# Cells that hold repair before routing alone may use; slew, load and then hold
# with buffers are repaired after it
set hold_delay_cells {}

# Global routing
# Share of each layer's tracks kept back from the global router
set routing_adjustments {M2 0.20 M3 0.10 M4 0.00 M5 0.00 M6 0.00 M7 0.00}
# Tracks of overflow that the last whole route may leave; none
set final_route_overflow_limit 0
# M5 obstruction over the macro pin edges, inside and outside the macro
set pin_edge_layer M5
set pin_edge_inside 0.100
set pin_edge_outside 0.060

# Filler
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Speed grade
# A grade's own file, named by the make of that grade, overrides the settings above.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
