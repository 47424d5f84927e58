# Dezful-SVE

Dezful-SVE is the snapshot versioning engine of a CXL memory expander. It sits
between the x16 CXL controller and four DDR5 channels, keeps one open snapshot
for each of 16 host regions, logs the old copy of a line on its first write
after a snapshot, and serves snapshot reads from the log or the live line. It
is built in ASAP7 for a 952 ps core clock as one top level (`sve_top`) and one
slice partition (`sve_slice`) placed four times, with 23 SRAM macros and scan
on four staggered shift clocks.

![Top level after routing, with the four slices](runs/top-route-3.png)

The design has not passed sign-off. Both levels are routed to GDS with no
router violation, and their final netlists are proved equal to the RTL with
scan held off. The slice meets the core clock and hold. The top misses setup
by 9.0 ps and hold at its DRAM ports, and its hold buffers exceed their
limit. No whole sign-off run has reached its verdict yet. What is open is
listed under Status and in `signoff/pending`.

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that measured it. Runs are recorded in `runs/`; the own
checks are the project's scripts in `signoff/checks/`, run by `make
own-checks`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV | 952 ps, slack >= 0 | slice +17.0 ps (sign-off slack group +46.5 ps); top -9.0 ps; flat across the hierarchy -9 ps setup, -3 ps hold at FF | slice-route-5, top-route-3; own check flat timing on both |
| Hold at FF (and SS) | slack >= 0 | slice +1.9 ps; top -36.3 ps at FF and -53.4 ps at SS, at the DRAM ports | slice-route-5, top-route-3 |
| Instances | about 300,000 | 4 x 107,425 + 45,453 = 475,153 synthesized; 137,580 cells in each routed slice | synthesis at 905dcc0, slice-route-5 |
| SRAM macros | 23 | 23 (5 per slice, 3 in the top) | slice-route-5, top-route-3 |
| SLVT share | at most 25% of cells | 0% at every level | own check cell mix on slice-route-5 and top-route-3 |
| Hold buffers | under 7% of cell area | slice 6.76%, top 13.84%, all levels 7.76% (missed) | own check cell mix on slice-route-5 and top-route-3 |
| Channels between partitions | at most 12 um | 11.66 um between slices; the top's region starts 12.15 um above them (missed) | own check partitions on slice-route-5 and top-route-3 |
| Outline | L, about 2:1 | 867.132 x 438.48 um box, notch in the north-east | top-route-3 |
| Chains | at most 300 flops, one shift clock each | slice 110 chains of 273 to 274; top 520 chains, longest 274; every chain shifts from each of the four divider states | own check scan shift on slice-route-5 and top-route-2 |
| Shift-clock phase spacing at slice flops | quarter period within 150 ps | 2.461 to 2.553 ns apart at SS, 2.490 to 2.509 at FF | own check shift phases on slice-route-5 and top-route-3 |
| Static IR drop, 1.25 x worst functional load | under 3% per rail (slice 0.6%, top 1.8%) | not measured (the sign-off IR check has not completed) | |
| Static IR drop, 1.25 x random-fill shift | under 3% per rail | 1.319% (VDD) and 1.534% (VSS), slice 0.140% and top 1.090% at most; estimate from a set activity | own check shift IR on slice-route-5 and top-route-3 |
| Throughput | one 64-byte request per cycle | 1.000 requests per cycle | bench test=workload at 930001a |
| Slice rate | tracker entries/200 = 0.56 lines per cycle | 0.697 | bench test=slice_rate at 930001a |
| Index-hit latency | at most 8 cycles | 7 | bench test=latency at 930001a |
| Coverage | 90% of lines and branches | top 100% / 100%, slice 99.6% / 99.6% | sign-off coverage run on the testbench of b926f99 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | sign-off mutants run on the testbench of 130a3a2 |

## Status

- Specification, interface, design review, protocol models and reference model are written (`doc/`, `model/`).
- The testbench passes all 12 runs on the RTL and on the design as synthesis reads it, and its memory-test bench adds faults in the other macro kinds. Coverage and mutants pass and run in CI.
- Both levels are routed to GDS with no router violation. The slice meets setup and hold (slice-route-5). The top misses setup by 9.0 ps into the east response merge and hold at the DRAM ports, which run from the top's pins straight into the slices (top-route-3).
- Two whole sign-off runs of the slice were ended by the machine's memory before their verdict (slice-signoff-1); the slice has 137,580 cells after routing, beyond the size at which a whole run is known to fit this machine. The top's whole run has not been run. `make signoff` is written but has not been run.
- The own checks pass for scan shift, reset state, shift clock spacing and shift IR, and fail for flat timing (-9 ps setup, -3 ps hold), hold buffer area and the channel to the top's region.
- Both levels are about 1.6 times the planned instance count, mainly because of 512-bit data registers (the plan, section 5.1). `TRACKER_ENTRIES` stays at 112: every value in its range leaves the slice far above 66,000 instances, and fewer entries would cut the throughput.
- The RTL is not frozen.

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
