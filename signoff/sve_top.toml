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
# Power
# ------------------------------------------------------------------------------

# The worst-load window of test=workload, cycles 16,400 to 18,400 at 952 ps
[power]
from_ns = 15612.8
to_ns   = 17516.8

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

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# No register field takes bits 7 to 5 or 31 to 13 of the APB write data
# (interface, section 8.2), so synthesis keeps no flop for them.
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
          "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
          "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
          "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
          "apb_pwdata[31]"]
reason = "APB write data bits that no register field defines are ignored on writes"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The bridge's request and the register file's acknowledge and interrupt each
# cross through a two-stage sve_sync.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_regs.apb_acknowledge", "u_regs.interrupt"]
modes  = ["func"]
reason = "APB handshake request and acknowledge, and the interrupt, each through sve_sync"

# Address, data and direction are held by the bridge from the request until
# the acknowledge returns, and the read data and error by the register file
# until the bridge takes them, so each is sampled only on a synchronized edge.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.write", "u_apb_bridge.write_data", "u_apb_bridge.address",
          "u_regs.apb_error", "u_regs.apb_read_data"]
modes  = ["func"]
reason = "APB command and response held stable across the request and acknowledge handshake"

# Each reset is asserted asynchronously and released through its own
# two-stage synchronizer. Test modes bypass them.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes  = ["func"]
reason = "core reset asserted asynchronously, released through sve_reset_sync on core_clk"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
modes  = ["func"]
reason = "APB reset asserted asynchronously, released through sve_reset_sync"

# The APB bridge refuses transfers while the core is in reset. It takes
# core_rst_n as data, so both edges pass a two-stage sve_sync on apb_clk and
# no bridge register sees the asynchronous assertion.
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
to     = ["u_apb_bridge.u_core_reset_sync.first_stage"]
modes  = ["func"]
reason = "core reset used as data by the APB bridge, synchronized on both edges through sve_sync"

# With scan_en held at 0 in func no flop loads its scan input, so the scan
# pins carry nothing, and scan_out is read by the tester in shift alone. Which
# register ends a chain at scan_out follows the layout's chain order, so the
# entry names the port and any register of the other clock before it.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs are idle in func, where scan_en holds every flop on its functional input"

[[crossing]]
scheme = "static"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan_out is read by the tester in shift alone; in func a chain's last register reaches it only through the idle scan path"

# ------------------------------------------------------------------------------
# Memory-test fault in each other macro kind
# ------------------------------------------------------------------------------

# The macro models take one fault kind per run. The main bench puts its fault
# in the index macros, whose stuck bit is a spare one, so that traffic still
# runs. The other kinds corrupt traffic, so they are tested without it here.
[[extra_bench]]
top      = "sve_mbist_tb"
files    = ["tb/sve_tb_pkg.sv", "tb/sve_mbist_tb.sv"]
plusargs = ["+sve_sram_fault=fakeram7_128x64", "+sve_sram_fault=fakeram7_64x256", "+sve_sram_fault=fakeram_256x64"]

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "sve_context"
text   = ["if (free_list_empty_event)", "if (free_count == '0)", "if (chain_count[grant_chain] == '0)",
          "chain_count[grant_chain] != '0) begin"]
reason = "a second segment for one region and slice needs 65,536 first writes there, and the free list empties only when all 256 segments are held, which the 64 region and slice chains reach through about 12.6 million first writes; no run of the bench comes near either"

[[coverage.exclude]]
module = "sve_log_writer"
text   = ["(slot[region] == '1)"]
reason = "a slot wrap needs 65,536 first writes to one region in one slice, about 530,000 cycles at the slice's bound of 0.124 first writes per cycle, ten times the longest run of the bench"
