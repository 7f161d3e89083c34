# Gazania-RPE layout settings, speed grade 1,000 MHz

# Clock tree
# The trial (run R021) clocked the CTS egress registers under the north edge
# up to 40 ps ahead of the reference register of the port budgets, so the
# ready input lost that much of its 405 ps inside the block. A tighter bound
# keeps the port registers near the mean arrival.
set clock_max_skew 20

# Setup repair aims above 0 so that the ready fan-out and the other paths near
# the clock get SLVT and larger cells before routing, since the routed design
# read 3 ps worse in the flow than at sign-off in the trial.
set setup_margin 20
