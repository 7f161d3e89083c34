# Gazania-RPE layout settings, engineering change 2

# The change is the base's flow on its patched copy
source flow/settings_spares.tcl

# Scan chain order
# In the change's first build 10,541 of the 11,941 hold cells padded scan
# links between flops on different clock nets, against 14 on the 7,421 links
# within one net. Of the links, 5,802 joined a gated flop to a flop of
# another clock gate or of the main tree, whose clock paths part near the
# root and so differ by the derates of most of the tree. Ordering each 10 um
# window of a half band by clock net cuts these links to 2,040 and adds
# 3.7 mm to the chains' 55 mm of wire; a 20 um window would save another 450
# links for 4.2 mm more.
set scan_clock_window 10.0

# Scan chain order by clock leaf
# After the tree, 7,257 of the change's 18,590 links still joined flops on
# different leaf nets, and 6,003 hold cells padded them, against 37 on the
# 11,333 links within a leaf. Each half of a chain is therefore ordered again
# by leaf once the tree is built, which leaves one link between leaves for
# each leaf in a half.
set scan_leaf_order 1

# Area recovery after setup repair
# Setup repair on the placement ends between 36 and 45 ps at SS, well past
# the grade's margin of 20 ps, and added 0.7% to 1.7% of cell area in builds
# that differed only by the place of one spare group. The clock tree stage
# takes back the area of every path with slack above the margin.
set setup_recover_percent 100

# Hold delay cells
# Hold repair before routing may use the kit's delay cells, which every other
# step keeps out with the rest of the xp cells. At FF they give about the
# delay of a BUFx2 (HB1xp67 9.8 ps, BUFx2 11.0 ps, at the smallest load) in
# 80% of its area. A delay cell drives weakly, so slew and load are repaired
# after each such repair, and hold again with buffers where that repair sped
# a path up. The ECO on the routed design keeps to buffers: in the first
# build, slew repair after it sized five of its delay cells at SRAM write
# inputs up to BUFx2 SLVT and left hold at FF at 6.4 ps.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Spare groups in the corner stations' region
# The placers keep every cell outside the stations' group out of the region,
# so detailed placement pushed d01, which lies in the region, 10.0 to 10.9 um
# from its place. A group that lies wholly in a region joins its group.
set spare_join_regions 1

# Grid points in the corner stations' region
# The stations fill 268 um2 of the region's 1,588 um2, and the placers keep
# other cells out of it, so the windows of its three grid points read only the
# stations that lie nearby. In the change's placements one to three of them
# held 4% to 18% placed logic and the grid lost those groups. Each such point
# moves to the region's logic, up to half the grid pitch so that a group stays
# nearer its own grid point than any other, and joins the region: a group
# stands on every one of the 34 grid points clear of the edges, the notch and
# the macro fields.
set spare_region_search 12.5
set spare_general_groups 34

# Grid points outside the regions
# With the mended read-ahead the placement left the grid point at 112.5 um,
# 112.5 um under the density share (0.09), so the grid lost a group. Such a
# point moves to the densest place that passes outside the regions, up to
# half the grid pitch, as a point in a region does.
set spare_grid_search 12.5

# Dense groups by a macro field
# With the mended read-ahead one part of the segmenter had its median cell at
# 27.4 um, 83.1 um, inside a macro field's clearance. Such a group moves to
# the nearest cell of its own part that is clear, up to 10 um.
set spare_dense_search 10.0
