kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x34 = 3.0
macro_mw.fakeram_256x64 = 5.0

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["port_clk*"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.010, 0.160]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.250]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.250]

# north interface, queue manager
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.030, 0.812]

[[timing.port]]
name = ["gnt_*"]
modes = ["func"]
output_ns = [0.0, 0.812]

# south interface, MAC of each port
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.030, 2.5]
output_ns = [0.0, 2.5]

# west interface, time bus and register ring
[[timing.port]]
name = ["time_*"]
modes = ["func"]
input_ns = [0.030, 0.560]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.030, 4.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.5]

# drive and load of every port in both modes
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput, from the workload run of the testbench
[[goal]]
figure = "bench_request_to_grant_cycles"
max = 12

[[goal]]
figure = "bench_line_rate_pct"
min = 99

# outline at RTL freeze: eight partitions at 58% utilization and 1:2 in one south row, channels,
# the north band, about 3:1
[[goal]]
figure = "die_area_um2"
max = 240000
