# Dezful-SVE

Dezful-SVE is the snapshot versioning engine of a CXL memory expander. It sits
between the x16 CXL controller and four DDR5 channels, keeps one open snapshot
for each of 16 host regions, logs the old copy of a line on its first write
after a snapshot, and serves snapshot reads from the log or the live line. It
is built in ASAP7 for a 952 ps core clock as one top level (`sve_top`) and one
slice partition (`sve_slice`) placed four times, with 23 SRAM macros and scan
on four staggered shift clocks.

![Top level after routing, with the four slices](runs/top-route-12.png)

The design has not passed sign-off. The slice's latest layout
(slice-route-9) meets sign-off's setup and hold but misses the slew limit at
the scan enable tree, and the top's (top-route-12) misses hold by 7.9 ps at
one slice input in the flow's report. Neither level has had a whole sign-off
run on these layouts, and the misses stand in `signoff/pending`.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that measured it. Runs are recorded in `runs/`; the own
checks are the project's scripts in `signoff/checks/`, run by `make
own-checks`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 952 ps, slack >= 0 | slice +7.3 ps at sign-off; top +12.9 ps at sign-off (+2.7 ps in the flow's report); flat across the hierarchy +1 ps in func | slice-route-9 and top-route-12 (slack groups); own check flat timing on both |
| Hold at FF (and SS) | slack >= 0 | slice +3.9 ps at sign-off; top -8.0 ps at sign-off at `u_slice0/dram_req_ready`, its one missing endpoint; flat -18 ps at FF behind that pin (both pending) | slice-route-9 and top-route-12 (slack groups); own check flat timing |
| Instances | about 300,000 | 4 x 108,388 + 45,501 = 479,053 synthesized; 136,353 cells in the routed slice | synthesis at f3a3acf, slice-route-9 |
| SRAM macros | 23 | 23 (5 per slice, 3 in the top) | slice-route-9, top-route-12 |
| SLVT share | at most 25% of cells | slice 0.03%, top 0.03%, all levels 0.03% | own check cell mix on slice-route-9 and top-route-12 |
| Hold buffers | under 7% of cell area | slice 3.82%, top 4.73%, all levels 3.94% | own check cell mix on slice-route-9 and top-route-12 |
| Channels between partitions | at most 12 um | 11.66 um between slices, no cell in them | own check partitions on slice-route-9 and top-route-12 |
| Outline | L, about 2:1 | 865.404 x 440.64 um box (1.96:1), notch 475.74 x 174.96 um in the north-east, die area 298,096 um2 | top-route-4 (clean-clone build) |
| Chains | at most 300 flops, one shift clock each | slice 110 chains of 273 to 274; top chains of 64 to 274; every chain shifts from each of the four divider states | own check scan shift on slice-route-9 and top-route-12 |
| Shift-clock phase spacing at slice flops | quarter period within 150 ps | 2.391 to 2.586 ns apart | own check shift phases on slice-route-9 and top-route-12 |
| Static IR drop, 1.25 x worst functional load | under 3% per rail; slice 0.48% and top 1.44% at 1.0 x the worst-load window's power | slice 0.41% (VDD and VSS) at its 85.7 mW over the window, 0.51% at 1.25 x; top 1.11% (VDD) and 1.36% (VSS) over the slices at 85.7 mW each, 1.39% and 1.70% at 1.25 x (estimate: the router's grid analysis, the top's own power from the whole run of top-signoff-3); 2.21% at most together at 1.25 x (estimate; typical-only SRAM views). The window carries 0.93 DRAM requests per port and cycle | slice-signoff-5 (ir group, slice-route-8), top-route-12 |
| Static IR drop, 1.25 x random-fill shift | under 3% per rail | VDD 0.473% (slice 0.039%, top 0.339%), VSS 0.481% (slice 0.048%, top 0.337%); estimate from a set activity | own check shift IR on slice-route-9 and top-route-12 |
| Throughput | one 64-byte request per cycle | 1.000 requests per cycle | bench test=workload at f3a3acf |
| Slice rate | tracker entries/200 = 0.56 lines per cycle | 0.697 | bench test=slice_rate at f3a3acf |
| Index-hit latency | at most 8 cycles | 7, also for the first logged write after a command | bench test=latency at f3a3acf |
| Coverage | 90% of lines and branches | top 100% / 100%, slice 99.7% / 99.6% | coverage group on the RTL and testbench of f3a3acf |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30, 17 of 20; the slice's own draw not run on the repaired RTL | mutants group on the RTL and testbench of f3a3acf |

## Status

- Specification, interface, design review, protocol models and reference model are written (`doc/`, `model/`).
- The testbench passes all 12 runs on the RTL (sign-off's bench group at both levels) and on slice-route-8's final netlist (the gate simulation of slice-signoff-5). Its `limits` run covers the two victim-buffer lock-ups (a full-bucket drop in the cycle of another bucket write, and 48 first writes whose lines share one bucket), its `latency` run the first logged write after a command, its `reset_both` and `mbist` runs `shift_clk_out` with `test_clk` idle and stopped high, and its `reset_core` run the APB side's response to a core reset at the APB port. Simulation without delays cannot show the race that the APB bridge's synchronizer removes, so that run checks only its outcome at the port (no error at the first `apb_clk` edge after `core_rst_n` falls), and a repair that left the raw reset on one of the bridge's other registers would pass it. The own reset-state check also runs the top with `test_clk` held.
- The worst-load phase of `test=workload` carries 0.93 DRAM requests per port and cycle over a window at fixed times (15,612.8 to 17,516.8 ns), which both sign-off configurations take for power and IR.
- Coverage and the top's mutants pass in CI. The slice's own mutant draw has not run on the repaired RTL. Seven of the top draw's mutants survive and want better tests, among them the host port staying open when a command is taken (`command_take` stuck at 0 in `sve_top.sv`, line 273) and a replayed pass of the request pipeline with one bit of its state inverted (`sve_request_pipeline.sv`, line 143).
- Both levels are routed to GDS with no router violation. Slice-route-9 meets sign-off's setup (+7.3 ps) and hold (+3.9 ps) and misses the slew limit at 11 inputs of the scan enable tree's second level (0.368 ns against 0.32 ns). Top-route-12 meets sign-off's setup (+12.9 ps) and electrical checks and misses hold by 8.0 ps at `u_slice0/dram_req_ready`, its one missing endpoint, which the repair after routing leaves because it keeps 20 ps of setup in hand; an ECO on the routed database is the next step.
- Slice-signoff-5, the whole run on slice-route-8, was ended by the out-of-memory killer after 19 groups. Its IR group measured the slice's drop over the worst-load window (0.41% against 0.48%). No whole run has judged slice-route-9 or top-route-12, so `make signoff` has not run on them either. The top's legal-placement check stops inside the sign-off command (a `tool:` row in `signoff/pending`; the layout flow's own `check_placement` stands in), so the top's best verdict is SIGNOFF OPEN even when the rest passes, which is not a sign-off.
- The top's grid carries M7 straps every 5.4 um over each slice, with which the router's grid analysis reads the top's drop over the slices at 1.11% and 1.36% against 1.44%, with each slice at 85.7 mW (estimate, `flow/top/ir_estimate.tcl`); the core grid's straps alone read 1.80% and 1.96% at 80.7 mW.
- The own checks on slice-route-9 under top-route-12, as a clean clone builds them, pass but for flat timing: scan shift, reset state (also with `test_clk` held), cell mix, shift clock spacing, partitions and shift IR pass, and flat timing meets setup (+1 ps) and misses hold at FF by 18 ps at slice 0's DRAM output and skid registers, which `dram_req_ready` enables (pending).
- Both levels are about 1.6 times the planned instance count, mainly because of 512-bit data registers (the plan, section 5.1). `TRACKER_ENTRIES` stays at 112: every value in its range leaves the slice far above 66,000 instances, and fewer entries would cut the throughput.

## RTL freeze

The RTL was frozen at commit 905dcc0 and has since changed only to repair
five faults, each named in its commit: the victim buffer's release when a
full-bucket drop meets a bucket write (8642ab6), the order of write-backs
against lookups of one bucket and a waiting fill (6e6d61b), the old-line read
of the first logged write after a command (fb1f278), `shift_clk_out` behind
a `test_mode` mux (12812a0) and the APB bridge's own synchronizer on the core
reset (6a1dc6a). A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. No ECO script or
patch stands in the tree; every layout is built from the RTL.

The outline measured on top-route-4 as a clean clone builds it, from which
the die-area target is set, is listed below.

| Item | Value |
|---|---|
| Bounding box | 865.404 x 440.64 um, 381,332 um2, 1.96:1 |
| Notch (north-east, left to the controller) | 475.74 x 174.96 um, 0.550 W x 0.397 H |
| Die area (the L outline) | 298,096 um2 |
| Slice outline, four copies | 207.36 x 203.04 um |
| Top's own region | 108,365 um2 |

## Use

The test command, which CI runs on a clean clone:

    make ci

It runs the reference model's self-test, synthesis of both levels, the sign-off command's lock, design and bench checks at each level, the layout of the slice from floorplan to GDS with its views and of the top likewise, each checked against the floorplan, scan, router-violation and slack targets and `signoff/pending`, equivalence of each routed netlist with the RTL, the sign-off command's early check on each placed layout, coverage of both levels and the top's mutants. It takes well over the 30 minutes aimed at, mostly in layout and the mutants. Other targets: `make model` (protocol models, outside CI, needs the `rumur` package), `make sim` (testbench runs), `make synth`, `make equiv`, `make own-checks` (the project's own sign-off scripts), `make signoff` (every level rebuilt to GDS, then the whole sign-off run of the slice and of the top, at four cores each, and the own checks; a step that ends leaves a stamp in `build/signoff_make` with the commit, so a stopped call resumes where it stopped, and `SIGNOFF_FRESH=1` runs every step again). Run it from a clone that stands beside the locked limits, or the sign-off command's lock group has nothing to compare.

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Verilator, Yosys, OpenROAD and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. Only SIGNOFF PASS at every level signs the design off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/` | self-checking top-level testbench |
| `model/` | protocol models and Python reference model |
| `doc/` | plan (specification), interface, design review, integration notes |
| `constraints/` | SDC of each level, by mode |
| `flow/` | floorplan, power grid, placement and scan scripts and settings |
| `tools/` | tool commands, synthesis script, tool notes |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `runs/` | run records |
| `tests/cases/` | inputs written for the project's own checks |
