# Dezful-SVE

Dezful-SVE is the snapshot versioning engine of a CXL memory expander. It sits
between the x16 CXL controller and four DDR5 channels, keeps one open snapshot
for each of 16 host regions, logs the old copy of a line on its first write
after a snapshot, and serves snapshot reads from the log or the live line. It
is built in ASAP7 for a 952 ps core clock as one top level (`sve_top`) and one
slice partition (`sve_slice`) placed four times, with 23 SRAM macros and scan
on four staggered shift clocks.

![Top level after placement](runs/top-place-1.png)

The design has not passed sign-off. Both levels are synthesized at full size
and placed on their designed floorplans; clock trees, routing and the whole
sign-off run are still to come, and the testbench does not yet pass on the
RTL. What is open is listed under Status and in `signoff/pending`.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that measured it. Figures at placement are estimates of the
routed result.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 952 ps, slack >= 0 | slice -65.6 ps, top -452.5 ps (placed, repaired) | slice-place-1, top-place-1 |
| Instances | about 300,000 | 4 x 105,546 + 44,014 = 466,198 synthesized cells | synthesis at 6e006cf |
| SRAM macros | 23 | 23 (5 per slice, 3 in the top) | synthesis at 6e006cf |
| SLVT share | at most 25% of cells | 0% | slice-place-1, top-place-1 |
| Hold buffers | under 7% of cell area | not measured (no clock tree yet) | |
| Partition utilization | 63% | slice 62.9% at synthesis, 65.9% placed | slice-place-1 |
| Channels between partitions | at most 12 um | 11.988 um | top-place-1 |
| Outline | L, about 2:1 | 860.22 x 434.16 um box (1.98), notch 472.7 x 172.8 um | top-place-1 |
| Chains | at most 300 flops, one shift clock each | 523 (slice) and 645 (top) flops at 56 and 32 chains; counts since raised to 110 and 80 | slice-place-1, top-place-1 |
| Shift-clock phase spacing at slice flops | quarter period within 150 ps | not measured (no clock tree yet) | |
| Static IR drop, 1.25 x load | under 3% per rail (slice 0.6%, top 1.8%) | not measured | |
| Throughput | one 64-byte request per cycle | not measured (bench does not pass yet) | |
| Slice rate | tracker entries/200 lines per cycle | not measured | |
| Index-hit latency | at most 8 cycles | not measured | |

## Status

- Specification, interface, design review, protocol models and reference model are written (`doc/`, `model/`).
- The RTL of both levels and the self-checking testbench are written. The testbench does not yet pass on the RTL: every run stops on its watchdog with requests unanswered.
- Both levels synthesize and prove equal to their RTL. Both are placed; the slice misses the core clock by 65.6 ps in two logic-deep paths of the miss handler and arbiter, and the top's worst paths are the core reset's assertion across the slice boundary and the scan ports.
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
