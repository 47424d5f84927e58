# sve_slice: the specification's limits for one slice partition

kind = "block"
kit = "asap7"
cells = 132000                      # twice the planned 66,000 instances

[limits]
ir_drop_pct = 0.48                  # slice share of 3%: 0.6% at 1.25 x the worst functional load,
                                    # judged at 1.0 x the power of the worst-load window (drop is linear in current)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 4.5, fakeram7_128x64 = 2.0, fakeram7_64x256 = 5.5 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.0286]

[[timing.clock]]
name = "shift_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
