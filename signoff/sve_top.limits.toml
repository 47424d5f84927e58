# sve_top: the specification's limits for the top level

kind = "block"
kit = "asap7"
cells = 66000                       # twice the planned 33,000 instances of the top's own logic

[limits]
ir_drop_pct = 1.44                  # top share of 3%: 1.8% at 1.25 x the worst functional load,
                                    # judged at 1.0 x the power of the worst-load window (drop is linear in current)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 5.5, fakeram_256x64 = 2.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.0286]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["dram*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_host_requests_per_cycle"
min = 1.0
