# Gazania-RPE sign-off limits, engineering change 2 on the ECO-ready base at 1,000 MHz (the base's limits)

kind = "block"
kit = "asap7"

# Size ceiling, twice the planned 50,000 standard cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power for IR, on top of its Liberty figures
[power]
macro_mw.fakeregfile_128x64 = 2.0

# Core clock, 1,000 MHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Packet parser
[[timing.port]]
name = ["pkt_in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Transmit pipeline
[[timing.port]]
name = ["cts_out_*", "put_out_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Host controller
[[timing.port]]
name = ["cmd_in_*", "cpl_out_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Reset, scan and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained workload
[[goal]]
figure = "bench_ingress_rate_pct"
min = 100

[[goal]]
figure = "bench_put_rate_pct"
min = 100

[[goal]]
figure = "bench_grant_latency_cycles"
max = 12

[[goal]]
figure = "bench_rts_cts_latency_cycles"
max = 10

# Outline frozen at RTL freeze: the bounding box of the L, 205.20 x 205.20 um,
# with the north-east notch of 82.08 x 92.88 um cut out
[[goal]]
figure = "die_area_um2"
max = 42107.1
