# Repair of the command error counter's ECO, with the router's own options

# Buffer only the ends that miss the hold margin
repair_timing -hold -hold_margin $::eco_hold_margin -hold_missed_only -setup_margin $::setup_margin \
  -skip_size_down -match_cell_footprint

# Buffer setup misses, with no cell moved, remapped or resized
repair_timing -setup -setup_margin $::setup_margin -sequence buffer -skip_pin_swap -skip_gate_cloning -skip_size_down \
  -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_remap -skip_cell_moves
