# Dezful-SVE

Dezful-SVE is the snapshot versioning engine of a CXL memory expander. It sits
between the x16 CXL controller and four DDR5 channels, keeps one open snapshot
for each of 16 host regions, logs the old copy of a line on its first write
after a snapshot, and serves snapshot reads from the log or the live line. It
is built in ASAP7 for a 952 ps core clock as one top level (`sve_top`) and one
slice partition (`sve_slice`) placed four times, with 23 SRAM macros and scan
on four staggered shift clocks.

![Top level after routing, with the four slices](runs/top-route-14.png)

The design is not signed off, because one check of the sign-off command
stops inside the command. The layouts of this commit are slice-route-10 (its
build E) and top-route-14, both routed with no router violation. One `make
signoff` call rebuilt both levels from the RTL and judged them
(make-signoff-2). The slice's whole run, slice-signoff-7, ended SIGNOFF
PASS. The top's whole run, top-signoff-5, passed 28 groups and ended
SIGNOFF OPEN, because the command's legal-placement check stops with an
index error at the top. That item is a `tool:` row in
`signoff/pending`, and the own check `check-legal-placement` stands in for
it and passes on both levels, as do the other seven own checks.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that measured it. Runs are recorded in `runs/`; the own
checks are the project's scripts in `signoff/checks/`, run by `make
own-checks`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 952 ps, slack >= 0 | slice +19.3 ps, top +17.8 ps at sign-off; flat across the hierarchy +5 ps in func | slice-signoff-7, top-signoff-5; own check flat timing in make-signoff-2 |
| Hold at FF (and SS) | slack >= 0 | slice +1.4 ps, top +5.4 ps at sign-off; flat +4 ps in func at FF | slice-signoff-7, top-signoff-5; own check flat timing in make-signoff-2 |
| Instances | about 300,000 | 4 x 108,388 + 45,501 = 479,053 synthesized; 134,181 cells in the routed slice | synthesis at f3a3acf (RTL unchanged since), slice-route-10 |
| SRAM macros | 23 | 23 (5 per slice, 3 in the top) | slice-route-10, top-route-14 |
| SLVT share | at most 25% of cells | slice 0.23%, top 0.06%, all levels 0.21% | own check cell mix on slice-route-10 and top-route-14 |
| Hold buffers | under 7% of cell area | slice 3.51%, top 3.22%, all levels 3.47% | own check cell mix on slice-route-10 and top-route-14 |
| Channels between partitions | at most 12 um | 11.66 um between slices, no cell in them | own check partitions on slice-route-10 and top-route-14 |
| Outline | L, about 2:1 | 865.404 x 440.64 um box (1.96:1), notch 475.74 x 174.96 um in the north-east, die area 298,096 um2 | top-route-4 (clean-clone build) |
| Chains | at most 300 flops, one shift clock each | slice 110 chains of 273 to 274; top chains of 64 to 274; every chain shifts from each of the four divider states | own check scan shift on slice-route-10 and top-route-14 |
| Shift-clock phase spacing at slice flops | quarter period within 150 ps | 2.442 to 2.528 ns apart | own check shift phases on slice-route-10 and top-route-14 |
| Static IR drop, 1.25 x worst functional load | under 3% per rail; slice 0.48% and top 1.44% at 1.0 x the worst-load window's power | slice 0.41% (VDD and VSS) at its 85.9 mW over the window, 0.51% at 1.25 x; top 1.21% (VDD) and 1.31% (VSS) with the slices at 85.9 mW each and 396.6 mW in all, 1.51% and 1.64% at 1.25 x; together 2.02% (VDD) and 2.15% (VSS) at 1.25 x. SRAM power is the specification's full-rate figure, their views are typical only. The window carries 0.93 DRAM requests per port and cycle | slice-signoff-7, top-signoff-5 (ir groups) |
| Static IR drop, 1.25 x random-fill shift | under 3% per rail | VDD 0.392% (slice 0.043%, top 0.270%), VSS 0.441% (slice 0.060%, top 0.293%); estimate from a set activity | own check shift IR on slice-route-10 and top-route-14 |
| Throughput | one 64-byte request per cycle | 1.000 requests per cycle | bench test=workload in slice-signoff-7 |
| Slice rate | tracker entries/200 = 0.56 lines per cycle | 0.698 | bench test=slice_rate in slice-signoff-7 |
| Index-hit latency | at most 8 cycles | 7, also for the first logged write after a command | bench test=latency in slice-signoff-7 |
| Coverage | 90% of lines and branches | slice 99.7% / 99.6%; top 100% / 100% | slice-signoff-7, top-signoff-5 |
| Mutants | 26 of 30, 14 of 20 in control | slice 27 of 30, 20 of 20; top 26 of 30, 19 of 20 | slice-signoff-7, top-signoff-5 |

## Status

- Specification, interface, design review, protocol models and reference model are written (`doc/`, `model/`).
- The testbench passes all 12 runs on the RTL and on the final netlists of slice-route-10 and top-route-14 (the bench and gate-simulation groups of slice-signoff-7 and top-signoff-5). Its `limits` run covers the two victim-buffer lock-ups (a full-bucket drop in the cycle of another bucket write, and 48 first writes whose lines share one bucket), its `latency` run the first logged write after a command, its `reset_both` and `mbist` runs `shift_clk_out` with `test_clk` idle and stopped high, and its `reset_core` run the APB side's response to a core reset at the APB port. Simulation without delays cannot show the race that the APB bridge's synchronizer removes, so that run checks only its outcome at the port (no error at the first `apb_clk` edge after `core_rst_n` falls), and a repair that left the raw reset on one of the bridge's other registers would pass it. The own reset-state check also runs the top with `test_clk` held.
- The worst-load phase of `test=workload` carries 0.93 DRAM requests per port and cycle over a window at fixed times (15,612.8 to 17,516.8 ns), which both sign-off configurations take for power and IR.
- Of the seven mutants that survived the top's draw at f3a3acf, the `slice_rate` run now catches two: `index_seven` stuck at 1 in the request pipeline (rate 0.501 against 0.56) and a line address of the line buffer not updated by a miss resolution (a response with a tag that is not outstanding). The top's mutants group catches 26 of 30 and 19 of 20 (top-signoff-4, and again top-signoff-5 on the present bench). Three change nothing that a port or a specified register shows, by reasoning, and every output port matched the RTL's in each cycle of all 12 runs for each of them: a constant bit of an invalid pass (`sve_request_pipeline.sv`, line 143), bit 3 of a count whose compare reads only bit 5 (`sve_slice_egress.sv`, line 208), and one address bit of a line-buffer macro inverted during memory test alone, which visits the same rows in another order (`sve_sram_64x256.sv`, line 38). Two stay as listed weaknesses, because the specification sets no limit that a port could check: the host port closing one cycle late after a command is taken (`command_take` stuck at 0 in `sve_top.sv`, line 273), and a write-back that waits for a free line longer than it must (`sve_first_one.sv`, line 34).
- Slice-signoff-7, the whole run on slice-route-10 with the present RTL and bench, ended SIGNOFF PASS (27 groups passed): setup +19.3 ps and hold +1.4 ps, a drop of 0.41% on each rail at 85.9 mW over the worst-load window, the bench passing on the final netlist from three random starts and from all ones, and DRC and LVS passing. Its mutants group caught 27 of 30 and 20 of 20. Mutants 23, 107 and 109, which survived slice-signoff-6's same draw, are caught by bench cases written for them: `reset_core` resets the core with an evicted entry in every victim buffer (23, a register's reset in the index miss handler: initialization never ends), `index` drops snapshot reads whose live data returns late across the low lines of the line buffer and then opens a region (107: the open never drains), and `slice_rate` forwards snapshot reads through the top lines of the line buffer behind 24 write-backs (109: a read is never answered). Survivors 12, 27 and 30 change nothing at the ports (`runs/slice-signoff-3.rst`).
- The slice's input registers get a hold ECO on the routed database (`flow/slice/hold_eco.tcl`): 62 buffers where the flow reads under 10 ps of hold from an input (15 ps from a scan input), since sign-off picks the input budgets' reference register at one corner and reads those paths up to 11 ps worse. The slice's view asks about 180 ps of hold at FF at `dram_req_ready`, so the top's feed to that pin keeps a port buffer and a few hold cells. On top-route-14 the top's narrowest margins are setup from `dram1_req_ready` into `u_slice1` (+17.8 ps) and hold at a scan input inside a request bus stage (+5.4 ps).
- Top-signoff-4, the whole run on top-route-13, failed only on the static drop over the worst-load window (1.58% and 1.51% against 1.44%), in the host-edge logic beside the staging SRAMs, where the top's M5, M6 and M7 straps stood every 10.8 um. Top-route-14 has M6 and M7 straps every 5.4 um in the top's region (`flow/top/pdn.tcl`). Its whole run, top-signoff-5, reads 1.21% (VDD) and 1.31% (VSS), setup +17.8 ps and hold +5.4 ps, and passes every group but the placement group's legal check (`runs/top-signoff-5.rst`).
- The command's legal-placement check stops inside the command at the top (an index error, the `tool:` row of `signoff/pending`), as on every top layout since top-route-4. The own check `check-legal-placement` stands in for it. It runs the layout tool's own placement check on the final database of each level, and passes both.
- The own checks of make-signoff-2 on slice-route-10 under top-route-14 all pass: scan shift, reset state (also with `test_clk` held), flat timing, cell mix, shift clock spacing, partitions and shift IR, and legal placement in a run of its own after that call.
- Both levels are about 1.6 times the planned instance count, mainly because of 512-bit data registers (the plan, section 5.1). `TRACKER_ENTRIES` stays at 112: every value in its range leaves the slice far above 66,000 instances, and fewer entries would cut the throughput.

## RTL freeze

The RTL was frozen at commit 905dcc0 and has since changed only to repair
five faults, each named in its commit: the victim buffer's release when a
full-bucket drop meets a bucket write (8642ab6), the order of write-backs
against lookups of one bucket and a waiting fill (6e6d61b), the old-line read
of the first logged write after a command (fb1f278), `shift_clk_out` behind
a `test_mode` mux (12812a0) and the APB bridge's own synchronizer on the core
reset (6a1dc6a). The assertions of the tracker, the line buffer and the flop
FIFO are no longer judged at time zero (99a36f1), where a random start state
of sign-off's gate simulation read as out of reset. Synthesis ignores them,
and both netlists stayed the same byte for byte. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message. Every layout is
built from the RTL. The slice's flow ends its routing with a hold ECO on
the input registers, which is part of the build. The top's hold ECO at the
slices' `dram_req_ready` pins (`flow/top/post_route.tcl` with
`flow/top/hold_eco.tcl`) runs at commit e965d3d, where the flow calls it on
top-route-12's database. The present layouts don't need it, so the flow no
longer calls it.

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

It runs the reference model's self-test, synthesis of both levels, the sign-off command's lock, design and bench checks at each level, the layout of the slice from floorplan to GDS with its views and of the top likewise, each checked against the floorplan, scan, router-violation and slack targets and `signoff/pending`, equivalence of each routed netlist with the RTL, the sign-off command's early check on each placed layout, coverage of both levels and the top's mutants. It takes well over the 30 minutes aimed at, mostly in layout and the mutants. Other targets: `make model` (protocol models, outside CI, needs the `rumur` package), `make sim` (testbench runs), `make synth`, `make equiv`, `make own-checks` (the project's own sign-off scripts), `make signoff` (every level rebuilt to GDS, then the whole sign-off run of the slice and of the top, at four cores each, and the own checks; a step that ends leaves a stamp in `build/signoff_make` keyed on the content of the files that the steps read (documents, run records and this README aside), so a stopped call resumes where it stopped; a step stopped by a signal, or a sign-off run that the system ended, leaves none, and `SIGNOFF_FRESH=1` runs every step again). Run it from a clone that stands beside the locked limits, or the sign-off command's lock group has nothing to compare.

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
