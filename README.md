# Dezful-SVE

Dezful-SVE is the snapshot versioning engine of a CXL memory expander. It sits
between the x16 CXL controller and four DDR5 channels, keeps one open snapshot
for each of 16 host regions, logs the old copy of a line on its first write
after a snapshot, and serves snapshot reads from the log or the live line. It
is built in ASAP7 for a 952 ps core clock as one top level (`sve_top`) and one
slice partition (`sve_slice`) placed four times, with 23 SRAM macros and scan
on four staggered shift clocks.

![Top level after placement](runs/top-place-2.png)

The design has not passed sign-off. Both levels are synthesized at full size
and placed on their designed floorplans; clock trees, routing and the whole
sign-off run are still to come. The testbench passes all 12 runs on the RTL;
mutants and coverage are not yet run. What is open is listed under Status and in `signoff/pending`.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that measured it. Figures at placement are estimates of the
routed result.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 952 ps, slack >= 0 | slice 0 ps; top -99.3 ps, all on scan pins timed in func (placed, repaired, ideal clocks) | slice-place-2, top-place-2 |
| Instances | about 300,000 | 4 x 117,775 + 69,454 = 540,554 placed cells with taps; 4 x 106,424 + 44,865 synthesized | slice-place-2, top-place-2 |
| SRAM macros | 23 | 23 (5 per slice, 3 in the top) | slice-place-2, top-place-2 |
| SLVT share | at most 25% of cells | 0% | slice-place-2, top-place-2 |
| Hold buffers | under 7% of cell area | not measured (no clock tree yet) | |
| Partition utilization | 63% | slice 62.3% at synthesis, 64.8% placed | slice-place-2 |
| Channels between partitions | at most 12 um | 11.988 um | top-place-2 |
| Outline | L, about 2:1 | 861.948 x 438.48 um box, notch in the north-east | top-place-2 |
| Chains | at most 300 flops, one shift clock each | slice 110 chains of 267 to 268; top 80 chains of 252 to 253 | slice-place-2, top-place-2 |
| Shift-clock phase spacing at slice flops | quarter period within 150 ps | not measured (no clock tree yet) | |
| Static IR drop, 1.25 x load | under 3% per rail (slice 0.6%, top 1.8%) | not measured | |
| Throughput | one 64-byte request per cycle | 0.981 requests per cycle (missed) | bench test=workload at bc39937 (11 of 12 runs passed then) |
| Slice rate | tracker entries/200 = 0.56 lines per cycle | 0.674 | bench test=slice_rate at bc39937 (11 of 12 runs passed then) |
| Index-hit latency | at most 8 cycles | 7 | bench test=latency at bc39937 (11 of 12 runs passed then) |

## Status

- Specification, interface, design review, protocol models and reference model are written (`doc/`, `model/`).
- The RTL of both levels and the self-checking testbench are written. The testbench passes all 12 runs at ef25a34; mutants and coverage are not yet run.
- The workload run measures 0.981 host requests per cycle against the goal of 1.0.
- Both levels synthesize and prove equal to their RTL. Both are placed: the slice meets the core clock at placement, and the top misses by 99.3 ps only on its scan pins timed in func, whose budget does not yet allow for the route to slice 3 (design review finding L5).
- Both levels are about 1.6 times the planned instance count, mainly because of 512-bit data registers (the plan, section 5.1). The slice is near the size at which the whole sign-off run fits this machine.
- Not run yet: clock trees, routing, GDS, the whole sign-off run, the project's own scan, four-state, flat-timing, phase-spacing and shift-IR scripts.

## Use

The test command, which CI runs on a clean clone:

    make ci

It runs the reference model's self-test, synthesis of both levels, the sign-off command's lock, design and bench checks at each level, floorplan and placement of the slice and the top with their floorplan and scan check, and the sign-off command's early check on each placed layout. Other targets: `make model` (protocol models, outside CI, needs the `rumur` package), `make sim` (testbench runs), `make synth`, `make equiv`, `make floorplan`, `make place`, `make signoff`.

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
