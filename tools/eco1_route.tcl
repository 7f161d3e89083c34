# Detailed routing of the command error counter's ECO, with the router's own options

# Let the held clock nets give way last
detailed_route -output_drc $::drc_report \
  -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer -verbose 1 \
  -first_nets $::held_nets
