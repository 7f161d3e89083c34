# Gazania-RPE drivers, derates and port delays of both modes

# Drivers and loads of the peers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
# The SRAMs get 10% where cells get 5%, because they have a typical view only.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Load the port budget helper
# The sign-off tool has it loaded already. Other tools find it through SIGNOFF_HOME.
if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}

# Propagate the clock once the tree is built
# The flow sources this file again after clock tree synthesis, with clock_tree_built set, so
# that the budgets then count from the mean arrival at the registers.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set outside [at_mean_arrival clk]

# Packet parser
set_input_delay {*}$outside -max $packet_parser_budget [get_ports {pkt_in_valid pkt_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pkt_in_valid pkt_in_data[*]}]
set_output_delay {*}$outside -max $packet_parser_budget [get_ports pkt_in_ready]
set_output_delay {*}$outside -min 0 [get_ports pkt_in_ready]

# Transmit pipeline and transmit DMA
set_input_delay {*}$outside -max $transmit_budget [get_ports {cts_out_ready put_out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {cts_out_ready put_out_ready}]
set_output_delay {*}$outside -max $transmit_budget [get_ports {cts_out_valid cts_out_data[*] put_out_valid put_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cts_out_valid cts_out_data[*] put_out_valid put_out_data[*]}]

# Host controller and completion queue engine
set_input_delay {*}$outside -max $host_budget [get_ports {cmd_in_valid cmd_in_data[*] cpl_out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_in_valid cmd_in_data[*] cpl_out_ready}]
set_output_delay {*}$outside -max $host_budget [get_ports {cmd_in_ready cpl_out_valid cpl_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_in_ready cpl_out_valid cpl_out_data[*]}]

# Reset
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Test controller
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
