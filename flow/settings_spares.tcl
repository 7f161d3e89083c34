# Gazania-RPE layout settings, ECO-ready base

# The base is the 1,000 MHz grade with spare cells
source flow/settings_1ghz.tcl

# Global routing
# The base keeps the grade's bound of 2 tracks at the last global route. Run
# R030 tried three layout changes at the cause of the overflow at the grant
# queue's bank gap, and each left more: the read stage held in the street
# (5 tracks), the channel west of the column closed as well (5), and the
# column moved one macro grid step west (12 to 58, into the inner corner).
# The plain base leaves the grade's 2 tracks on the same two gcell edges.

# Spare cells
# Every spare is LVT, of a size that synthesis may use, but for the scan flop,
# which is the working flops' own SDFHx1 so that a fix that uses one stays scanned.
set spare_prefix spare
set spare_masters {
  inv   INVx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  xnor2 XNOR2x1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  sdfh  SDFHx1_ASAP7_75t_L
  tie   TIELOx1_ASAP7_75t_L
}
set spare_clock_net clk

# Mix of a general group, and of the two groups of each slot
set spare_general_mix {inv 2 nand2 2 nor2 2 aoi22 1 oai22 1 xnor2 1 buf 1 sdfh 2}
set spare_slot_valid_mix {buf 1 inv 1}
set spare_slot_deficit_mix {nor2 2 nand2 1 inv 1}

# General grid over the L's rows
set spare_grid_pitch 25.0
set spare_edge_clearance 5.0
set spare_group_half_width 2.2
set spare_group_half_height 0.6
# Macros closer than this form one field, which holds their streets and gaps
set spare_field_gap 12.0
set spare_field_clearance 1.0
# A grid point needs this share of placed logic in the window around it
set spare_density_window 10.0
set spare_min_density 0.25
# A grid point in a placement region whose window fails may move this far, in um,
# to the region's own logic; 0 skips it
set spare_region_search 0
# A grid point outside the regions whose window fails may move this far, in um,
# to placed logic outside the regions; 0 skips it
set spare_grid_search 0
# General groups that the spare check expects. Of the 64 grid points, 34 lie
# clear of the edges, the notch and the macro fields; the base's placement
# leaves two of them, in the corner stations' region by the notch, under the
# density share, so its grid has 32 groups.
set spare_general_groups 32
# A group that lies wholly in a placement region joins the region's group; 0 leaves it out
set spare_join_regions 0

# A dense group that falls by a macro field may move this far, in um, to the
# nearest cell of its part that is clear; 0 stops the flow there
set spare_dense_search 0

# Dense groups over the command, configuration and segmenter logic, by unit
set spare_dense_units {
  u_command 3
  u_config 3
  u_send_engine.u_segmenter 12
}

# Slot state
set spare_slot_count 32
set spare_slot_valid_pattern {u_send_engine\.u_slot_table\.slot_valid\[([0-9]+)\].*}
set spare_slot_deficit_pattern {u_send_engine\.u_arbiter\.g_slot\[([0-9]+)\]\.deficit_stored.*}

