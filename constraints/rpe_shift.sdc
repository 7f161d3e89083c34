# Gazania-RPE scan shift mode

set_cmd_units -time ps -capacitance fF

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan_en high, since this mode times the shift paths alone
set_case_analysis 1 [get_ports scan_en]

# Every port at 40% of the shift period
set packet_parser_budget 4000
set transmit_budget 4000
set host_budget 4000
set reset_budget 4000
set test_budget 4000

source [file join [file dirname [info script]] rpe_common.sdc]
