# ==============================================================================
# sve_top.toml : sign-off configuration of the top level
# ==============================================================================

include = ["signoff/sve_top.limits.toml", "signoff/sve_top.bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/synth/sve_top/sve_top.v"
def   = "build/flow/top/results/asap7/sve_top/base/6_final.def"
gds   = "build/flow/top/results/asap7/sve_top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sve_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sve_top.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sve_top.sdc"]

# ------------------------------------------------------------------------------
# Clocks beyond the specification's
# ------------------------------------------------------------------------------

# The test clock also runs in func, where it only holds the divider
[[timing.clock]]
name           = "test_clk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

# ------------------------------------------------------------------------------
# Test-mode port budgets, from the plan, section 7.2
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "host_*", "apb_*", "irq", "dram*"]
modes     = ["shift", "capture"]
input_ns  = [2.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every other port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "sve_slice"
lef  = "build/flow/slice/abstract/sve_slice.lef"
gds  = "build/flow/slice/results/asap7/sve_slice/base/6_final.gds"
lib  = { slow = "build/flow/slice/abstract/sve_slice_slow.lib", typical = "build/flow/slice/abstract/sve_slice_typical.lib", fast = "build/flow/slice/abstract/sve_slice_fast.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
