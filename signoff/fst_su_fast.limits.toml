# Stateful unit partition, 1.1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                        # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 1.0                    # share of the 3% per rail, the top holds 2.0%

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.65   # the assumed 1.5 mW at 1.0 GHz, scaled with the clock

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"               # the base outline, 72.684 x 136.08 um
max = 9891
