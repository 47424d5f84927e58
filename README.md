# Dezful-SVE

Dezful-SVE is the snapshot versioning engine of a CXL memory expander. It sits
between the x16 CXL controller and four DDR5 channels, keeps one open snapshot
for each of 16 host regions, logs the old copy of a line on its first write
after a snapshot, and serves snapshot reads from the log or the live line. It
is built in ASAP7 for a 952 ps core clock as one top level (`sve_top`) and one
slice partition (`sve_slice`) placed four times, with 23 SRAM macros and scan
on four staggered shift clocks.

![Top level after routing, with the four slices](runs/top-route-6.png)

The design has not passed sign-off. Both levels are routed to GDS with no
router violation, and their final netlists are proved equal to the RTL with
scan held off. The slice meets setup and hold (slice-route-6). The top, as
the flow now builds it (top-route-6), misses setup by 43.4 ps at SS and hold
by 6.0 ps at FF at sign-off, on the slices' `dram_req_ready` inputs and the
`host_rsp_ready` paths into the staging SRAMs; its static drop is 1.85% and
2.28% against 1.8%, and its hold buffers exceed their limit. The whole
sign-off runs of the slice (slice-signoff-2) and of the top (top-signoff-2,
on top-route-4) reached their verdicts. What is open is listed under Status
and in `signoff/pending`.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that measured it. Runs are recorded in `runs/`; the own
checks are the project's scripts in `signoff/checks/`, run by `make
own-checks`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 952 ps, slack >= 0 | slice +0.4 ps; top -43.4 ps at sign-off (the slices' dram_req_ready inputs, and host_rsp_ready into the staging SRAMs), -39.9 ps in the flow's report; flat across the hierarchy -34 ps setup in func | slice-route-6, top-route-6 (sign-off by groups); own check flat timing on both |
| Hold at FF (and SS) | slack >= 0 | slice +5.9 ps at FF, +22.4 ps at SS; top -6.0 ps at FF at sign-off (host_rsp_ready into a staging SRAM), +0.1 ps at FF and +6.7 ps at SS in the flow's report; top-route-4 met hold at sign-off (+6.4 ps) | slice-route-6, top-route-6, top-signoff-2 |
| Instances | about 300,000 | 4 x 107,069 + 45,453 = 473,729 synthesized; 135,954 cells in each routed slice | synthesis at 2f6d886, slice-route-6 |
| SRAM macros | 23 | 23 (5 per slice, 3 in the top) | slice-route-6, top-route-4 |
| SLVT share | at most 25% of cells | slice 0.05%, all levels 0.05% | own check cell mix on slice-route-6 and top-route-6 |
| Hold buffers | under 7% of cell area | slice 4.75%, top 12.04% (missed), all levels 5.76% | own check cell mix on slice-route-6 and top-route-6 |
| Channels between partitions | at most 12 um | 11.66 um between slices; the top's region starts 11.88 um above them | own check partitions on slice-route-6 and top-route-6 |
| Outline | L, about 2:1 | 865.404 x 440.64 um box (1.96:1), notch 475.74 x 174.96 um in the north-east, die area 298,096 um2 | top-route-4 (clean-clone build) |
| Chains | at most 300 flops, one shift clock each | slice 110 chains of 273 to 274; top 520 chains, longest 274; every chain shifts from each of the four divider states | own check scan shift on slice-route-6 and top-route-6 |
| Shift-clock phase spacing at slice flops | quarter period within 150 ps | 2.475 to 2.529 ns apart | own check shift phases on slice-route-6 and top-route-6 |
| Static IR drop, 1.25 x worst functional load | under 3% per rail (slice 0.6%, top 1.8%) | slice route 6 within its 0.6% (the command's ir group, both rails); top 1.85% and 2.28% at the staging SRAMs (missed; 4.95% and 5.12% on top-route-4) | sign-off ir group on slice-route-6 and top-route-6, top-signoff-2 |
| Static IR drop, 1.25 x random-fill shift | under 3% per rail | VSS 0.836% (slice 0.046%, top 0.623%), VDD 0.718%; estimate from a set activity | own check shift IR on slice-route-6 and top-route-6 |
| Throughput | one 64-byte request per cycle | 1.000 requests per cycle | bench test=workload at 930001a |
| Slice rate | tracker entries/200 = 0.56 lines per cycle | 0.697 | bench test=slice_rate at 930001a |
| Index-hit latency | at most 8 cycles | 7 | bench test=latency at 930001a |
| Coverage | 90% of lines and branches | top 100% / 100%, slice 99.6% / 99.6% | sign-off coverage run on the testbench of b926f99 |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30, 16 of 20; slice 22 of 30 (missed) and the control draw passed | sign-off mutants runs on the testbench of 130a3a2 (top), slice-signoff-2 |

## Status

- Specification, interface, design review, protocol models and reference model are written (`doc/`, `model/`).
- The testbench passes all 12 runs on the RTL and on the design as synthesis reads it, and its memory-test bench adds faults in the other macro kinds. Coverage and the top's mutants pass and run in CI. The slice's own mutant draw catches 22 of 30 (slice-signoff-2), below the 85% required.
- Both levels are routed to GDS with no router violation, and a clean clone rebuilds them as CI does (top-route-6 came out the same figure for figure). The slice meets setup and hold (slice-route-6). The top (top-route-6) misses setup at the slices' `dram_req_ready` inputs, whose setup arc at the slice pin is 103 ps, and setup and hold on the `host_rsp_ready` paths into the staging SRAMs, whose clock pins hang on a distant register leaf.
- The slice's whole sign-off run reached its verdict on slice-route-5 (slice-signoff-2): FAIL on mutants, static IR, clock pin slew at TT, an exceptions item caused by a file changed during the run, and the missing record row. On slice-route-6 the command's IR group passes; its clock group was not run to its end.
- The top's whole sign-off run reached its verdict on top-route-4 (top-signoff-2): SIGNOFF FAIL with 22 groups passed, DRC, LVS, bench, gate simulation, coverage, mutants and crossings among them; it fails setup at SS by 23.1 ps at the `dram_req_ready` inputs, clock pin slew at TT (136.93 ps at 44 pins against 60), the func-mode constraint of `shift_clk_out`, and the levels rule (slice-route-6's GDS has no whole slice run yet), and leaves IR (4.95% and 5.12%) and the scan enable slew open. Its legal-placement check stops inside the command (a `tool:` row in `signoff/pending`; the layout flow's own `check_placement` stands in). Top-route-5 and top-route-6 were judged by groups: every electrical item passes, and the static drop falls to 1.85% and 2.28%.
- `make signoff` has not been run in full.
- The own checks on slice-route-6 and top-route-6 pass for scan shift, reset state, shift clock spacing, partitions and shift IR, and fail for flat timing (-34 ps setup in func; every hold met) and the top's hold buffer area (12.04%).
- Both levels are about 1.6 times the planned instance count, mainly because of 512-bit data registers (the plan, section 5.1). `TRACKER_ENTRIES` stays at 112: every value in its range leaves the slice far above 66,000 instances, and fewer entries would cut the throughput.

## RTL freeze

The RTL is frozen at commit 905dcc0. The runs made on it since (slice-route-6,
top-route-4 to top-route-6, slice-signoff-2, top-signoff-1 and top-signoff-2) asked for no RTL change: the
testbench, gate simulation, the proof against the RTL and the equivalence of
the routed netlists pass, and their misses lie in layout and in the
testbench. A later RTL change needs a reason from a report, a review finding
or a failing test, named in its commit message.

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

It runs the reference model's self-test, synthesis of both levels, the sign-off command's lock, design and bench checks at each level, the layout of the slice from floorplan to GDS with its views and of the top likewise, each checked against the floorplan, scan, router-violation and slack targets and `signoff/pending`, equivalence of each routed netlist with the RTL, the sign-off command's early check on each placed layout, coverage of both levels and the top's mutants. It takes well over the 30 minutes aimed at, mostly in layout and the mutants. Other targets: `make model` (protocol models, outside CI, needs the `rumur` package), `make sim` (testbench runs), `make synth`, `make equiv`, `make own-checks` (the project's own sign-off scripts), `make signoff` (every level rebuilt to GDS, then the whole sign-off run of each level and the own checks).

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
