# Flow-state engine top level, 1.1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 18000                        # twice the top's own 9,000-cell estimate

[limits]
ir_drop_pct = 2.0                    # share of the 3% per rail, each partition holds 1.0%

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets are the neighbours' delays, the same as at 1.0 GHz
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "qm_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[goal]]
figure = "bench_packets_per_cycle"   # sustained workload, a request every cycle
min = 1.0

[[goal]]
figure = "bench_latency_cycles"      # longest request to result latency in the workload
max = 12

[[goal]]
figure = "die_area_um2"               # the base outline, 209.92 x 299.0 um
max = 62767
