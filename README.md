# Dezful-SVE

Dezful-SVE is the snapshot versioning engine of a CXL memory expander. It sits
between the x16 CXL controller and four DDR5 channels, keeps one open snapshot
for each of 16 host regions, logs the old copy of a line on its first write
after a snapshot, and serves snapshot reads from the log or the live line. It
is built in ASAP7 for a 952 ps core clock as one top level (`sve_top`) and one
slice partition (`sve_slice`) placed four times, with 23 SRAM macros and scan
on four staggered shift clocks.

![Top level after routing, with the four slices](runs/top-route-8.png)

The design has not passed sign-off at the top. Both levels are routed to GDS
with no router violation, and their final netlists are proved equal to the
RTL with scan held off. The slice's whole sign-off run on slice-route-7
(slice-signoff-4) gives SIGNOFF PASS. The top's whole sign-off run on
top-route-8 (top-signoff-3) passes 26 groups. It failed only on three
pending rows left from an earlier run, now removed, and the legal-placement
check stops inside the sign-off command itself, a fault of the command
listed in `signoff/pending`. With those rows gone the top stands at
SIGNOFF OPEN (not run again), which is not a sign-off.
The project's own checks pass on both levels.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that measured it. Runs are recorded in `runs/`; the own
checks are the project's scripts in `signoff/checks/`, run by `make
own-checks`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 952 ps, slack >= 0 | slice +4.0 ps at sign-off; top +25.5 ps at sign-off (+0.8 ps in the flow's report, at an output whose slack follows the tree); flat across the hierarchy +15 ps in func | slice-signoff-4, top-signoff-3; own check flat timing on both |
| Hold at FF (and SS) | slack >= 0 | slice +4.6 ps at sign-off; top +7.3 ps at sign-off; flat +5 ps at FF | slice-signoff-4, top-signoff-3; own check flat timing |
| Instances | about 300,000 | 4 x 106,190 + 45,453 = 470,213 synthesized; 133,055 cells in each routed slice | synthesis at f6cadea, slice-route-7 |
| SRAM macros | 23 | 23 (5 per slice, 3 in the top) | slice-route-7, top-route-8 |
| SLVT share | at most 25% of cells | slice 0.00%, top 0.00% (3 cells), all levels 0.00% | own check cell mix on slice-route-7 and top-route-8 |
| Hold buffers | under 7% of cell area | slice 4.22%, top 5.70%, all levels 4.42% | own check cell mix on slice-route-7 and top-route-8 |
| Channels between partitions | at most 12 um | 11.66 um between slices, no cell in them | own check partitions on slice-route-7 and top-route-8 |
| Outline | L, about 2:1 | 865.404 x 440.64 um box (1.96:1), notch 475.74 x 174.96 um in the north-east, die area 298,096 um2 | top-route-4 (clean-clone build) |
| Chains | at most 300 flops, one shift clock each | slice 110 chains of 273 to 274; top 520 chains, longest 274; every chain shifts from each of the four divider states | own check scan shift on slice-route-7 and top-route-8 |
| Shift-clock phase spacing at slice flops | quarter period within 150 ps | 2.447 to 2.546 ns apart | own check shift phases on slice-route-7 and top-route-8 |
| Static IR drop, 1.25 x worst functional load | under 3% per rail (slice 0.6%, top 1.8%) | slice 0.416% (VDD) and 0.416% (VSS); top 1.593% and 1.719% over slice 0, with each slice drawing its own run's 72.9 mW (0.93% and 1.17% without that current, make-signoff-1); 2.13% at most together (estimate: typical-only SRAM views) | slice-signoff-4, top-signoff-3 |
| Static IR drop, 1.25 x random-fill shift | under 3% per rail | VDD 0.473% (slice 0.035%, top 0.343%), VSS 0.481% (slice 0.038%, top 0.347%); estimate from a set activity | own check shift IR on slice-route-7 and top-route-8 |
| Throughput | one 64-byte request per cycle | 1.000 requests per cycle | bench test=workload at 930001a |
| Slice rate | tracker entries/200 = 0.56 lines per cycle | 0.697 | bench test=slice_rate at 930001a |
| Index-hit latency | at most 8 cycles | 7 | bench test=latency at 930001a |
| Coverage | 90% of lines and branches | top 100% / 100%, slice 99.6% / 99.6% | sign-off coverage run on the testbench of b926f99 |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30, 16 of 20; slice 26 of 30, 18 of 20 | slice-signoff-4; top mutants group on the testbench of 7f1edee |

## Status

- Specification, interface, design review, protocol models and reference model are written (`doc/`, `model/`).
- The testbench passes all 12 runs on the RTL and on the design as synthesis reads it, and its memory-test bench adds faults in the other macro kinds. Coverage and the top's mutants pass and run in CI. With the bench of 7f1edee the slice's own mutant draw catches 26 of 30 (18 of 20 in control). One of the checks that brought it there rests on the tag forms of the slice's package, since the interface leaves bits 23 to 16 of a DRAM tag unspecified (interface, section 6.2). The four survivors left change nothing at the ports (a read-queue clock gate clocked on the falling edge, a miss handler of 31 entries, and the reset of one set's replacement and dirty bits).
- Both levels are routed to GDS with no router violation, and a clean clone rebuilds them as CI does (slice-route-7 and top-route-7 came out the same figure for figure; top-route-8 gave the same DEF in two work trees). The top's repair after routing keeps 20 ps of setup and 10% of slew in hand, because sign-off's extraction reads its long nets about 3% slower than the flow's.
- The slice's whole sign-off run on slice-route-7 with the current bench (slice-signoff-4) gives SIGNOFF PASS: 27 groups pass and the rest do not apply. With it the top's levels group passes.
- The top's whole sign-off run on top-route-8 (top-signoff-3) passes 26 groups, among them slack (setup +25.5 ps, hold +7.3 ps), electrical, clocks (clock pin slew at TT 38.4 ps), IR (1.593% and 1.719% against 1.8%), DRC, LVS, gate simulation and mutants. It ended SIGNOFF FAIL only on three pending rows for the clocks and constrained groups under which nothing failed any more, and those rows are removed. Its legal-placement check still stops inside the command (a `tool:` row in `signoff/pending`; the layout flow's own `check_placement` stands in), so the top's best verdict is SIGNOFF OPEN, which is not a sign-off.
- `make signoff` has not yet run to its end. Its first call, on a clean clone of 920e2ad (make-signoff-1), rebuilt both levels to the same GDS in 16.5 minutes and judged the top first, as that commit ordered. The top failed only its levels group, because no run of the slice's own had judged the slice's GDS in that build, and the placement `tool:` row stayed open; without the slice's run its slices also drew no current, and the top's drop read the same 0.93% and 1.17% as the ir group alone had on that layout. The call was stopped before the slice's run. The target now judges the slice first and resumes a stopped call at the step it stopped in, since the layout and the two whole runs (about 3 h 15 min for the slice, 4 h 20 min for the top at four cores) take longer than one working session.
- The own checks on slice-route-7 and top-route-8 all pass: scan shift, reset state, flat timing (func setup at SS +15 ps, hold at FF +5 ps), cell mix, shift clock spacing, partitions and shift IR.
- Both levels are about 1.6 times the planned instance count, mainly because of 512-bit data registers (the plan, section 5.1). `TRACKER_ENTRIES` stays at 112: every value in its range leaves the slice far above 66,000 instances, and fewer entries would cut the throughput.

## RTL freeze

The RTL is frozen at commit 905dcc0. The runs made on it since (slice-route-6
and slice-route-7, top-route-4 to top-route-8, slice-signoff-2 to slice-signoff-4,
top-signoff-1 to top-signoff-3, make-signoff-1) asked for no RTL change: the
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
