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
