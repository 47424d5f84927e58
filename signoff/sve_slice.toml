# ==============================================================================
# sve_slice.toml : sign-off configuration of the slice partition
# ==============================================================================

include = "signoff/sve_slice.limits.toml"
design  = "designs/sve_slice.json"
patience = 4

[files]
synth = "build/synth/sve_slice/sve_slice.v"
def   = "build/flow/slice/results/asap7/sve_slice/base/6_final.def"
gds   = "build/flow/slice/results/asap7/sve_slice/base/6_final.gds"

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
sdc  = ["constraints/sve_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sve_slice.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/sve_slice.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, derived in the plan, section 7
# ------------------------------------------------------------------------------

# North ports get half the core period, since both levels register them
[[timing.port]]
name      = ["req_*", "rsp_*", "seg_*", "ctl_*", "mbist_*"]
modes     = ["func"]
input_ns  = [0.0, 0.476]
output_ns = [0.0, 0.476]

[[timing.port]]
name      = ["dram_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.476]
output_ns = [0.0, 0.476]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift", "capture"]
input_ns  = [2.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = ["dram_*"]
modes     = ["shift", "capture"]
input_ns  = [2.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["req_*", "rsp_*", "seg_*", "ctl_*", "mbist_*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.75]
output_ns = [0.0, 8.75]

# Drivers and loads of every other port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# The top's context memory, which the bench around the slice holds
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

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

# Every DRAM tag that the slice issues has bits 21 to 16 at zero, and the
# memory returns each tag unchanged, so the slice decodes only the kind in
# bits 23 and 22 and the low 16 bits.
[[allow]]
what   = "unread_input"
names  = ["dram_rsp_tag[16]", "dram_rsp_tag[17]", "dram_rsp_tag[18]",
          "dram_rsp_tag[19]", "dram_rsp_tag[20]", "dram_rsp_tag[21]"]
reason = "bits 21 to 16 of the slice's own DRAM tags are always zero and come back unchanged"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The top's synchronized reset is asserted asynchronously and released
# through the slice's own two-stage synchronizer. Test modes bypass it.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes  = ["func"]
reason = "reset asserted asynchronously, released through the slice's reset synchronizer"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "sve_log_writer"
text   = ["(slot[region] == '1)"]
reason = "a slot wrap needs 65,536 first writes to one region in one slice, about 530,000 cycles at the slice's bound of 0.124 first writes per cycle, ten times the longest run of the bench"
