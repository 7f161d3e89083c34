# Gazania-RPE functional mode, speed grade 1,000 MHz

set_cmd_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan_en low, because scan shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# Budgets of the peers, from the mean clock arrival at the registers
# The peers' budgets stay in ps as in the 937.5 MHz grade, because the NIC top's
# wires and logic do not get faster with the block.
set packet_parser_budget 400
set transmit_budget 560
set host_budget 380
set reset_budget [expr {0.4 * 1000}]
set test_budget [expr {0.4 * 1000}]

source [file join [file dirname [info script]] rpe_common.sdc]
