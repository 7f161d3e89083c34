# Gazania-RPE layout settings, speed grade 1,000 MHz

# Setup repair
# Repair aims above 0, so that the ready fan-out and the other paths near the
# clock get SLVT and larger cells before routing. In the trial (run R021) the
# transmit pipeline's ready paths kept only +14.6 ps in the routed design, and
# the clock paths' 5% derates take about 40 ps from every port path.
set setup_margin 20

# Port drivers
# The margin lets repair rebuild logic onto an output port whose only driver
# was an inverter from synthesis (put_out_valid in run R022), so that driver is kept.
set keep_port_drivers 1

# Power grid
# The grade draws 81.6 mW on the workload against release 1.0's 77.1 mW, and
# in run R022 its drop rose past release 1.0's published figures on both
# rails (6.32 mV on VDD at a clock buffer, 7.96 mV on VSS along the south
# edge). Most of the drop is in the thin M1 and M2 rails between the M5
# straps, so the grade halves the M5 pitch. The M7 straps, which are the
# supply pins, stay as they are.
set strap_m5_pitch 2.7

# In run R023 the halved M5 pitch brought both rails' worst point onto the
# receive-context SRAM at (68.1, 18.7), which is also release 1.0's worst VSS
# point. With the M5 straps of every macro at half their pitch (1.08 um), run
# R025 took the VSS drop there from 7.65 to 6.87 mV and the VDD drop from
# 5.44 to 4.84 mV. The other SRAMs, whose own points dropped 4.8 mV or less
# on VSS with the denser straps, keep release 1.0's pitch and their M5 tracks:
# the grade halves the pitch only over the four SRAMs of the receive unit's
# south row, which held the four worst macro points of VSS and the three
# worst of VDD.
set macro_dense_instances {
  u_receive.rc_bank0_half0.u_macro
  u_receive.rc_bank0_half1.u_macro
  u_receive.om_ram0.u_macro
  u_receive.om_ram2.u_macro
}
set macro_dense_strap_pitch 1.08

# Global routing
# Every build of the grade in runs R021 and R025 left one to three tracks
# of overflow on gcell edges at x = 136.2 to 136.8 um, where the grant
# queue's SRAM column meets the logic to its east: at its bank gap, where the
# read data of the SRAMs runs to selects that the grade places east of the
# column (144 of the 256 loads, against release 1.0's 104), and, with the gap
# widened, at the inner corner (y = 103 to 108 um). Neither more rounds of
# the router, a smaller M2 share kept back, a keep-out at the gap nor a wider
# gap cleared it, and the router found free tracks on each edge. The grade
# lets the last route leave 2 tracks; detailed routing then leaves no marker
# on the wires (run R025).
set final_route_overflow_limit 2
