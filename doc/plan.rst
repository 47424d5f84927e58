=================================================
Dezful-SVE Specification and Plan
=================================================

Dezful-SVE is the snapshot versioning engine of a CXL memory-expansion
controller. It sits between the x16 CXL controller and four DDR5 channels, in
ASAP7 at a 1.05 GHz core clock. Each of 16 host regions holds one open
snapshot. The first write to a line after its region's snapshot was opened
reads the old line, appends it to the region's version log in DRAM and records
its log offset in a version index. Snapshot reads arrive through an aliased
window and return the logged copy when there is one, and the live line
otherwise.

The engine is one top level, ``sve_top``, and one hardened partition,
``sve_slice``, placed four times. Lines are interleaved over the slices by
line address bits [1:0]. Each slice owns one DRAM channel, its part of every
region's log and its own index. The behaviour at the ports and registers is
specified in the interface specification. This document gives the
structure, the floorplan, the clocking and the budgets, and derives the main
sizes and margins. Sizes are those of the first synthesis and placement,
and each names the run it comes from. Figures marked as estimates rest on
typical-only SRAM views or on the area method used before the first
synthesis.


1  Levels and memories
======================

The levels, their size and their macros are listed below. The planned
instances are the requirement's estimates. The synthesized cells and flops
are those that ``make synth-slice`` and ``make synth-top`` report.

=========  ===========  ======  ==========  ===========  =======  ==============================================
Level      Module       Copies  Planned     Synthesized  Flops    Macros in each copy
                                instances   cells
=========  ===========  ======  ==========  ===========  =======  ==============================================
top        sve_top      1       33,000      44,014       20,048   2 x fakeram7_64x256, 1 x fakeram_256x64
slice      sve_slice    4       66,000      105,546      29,378   2 x fakeram_256x128, 1 x fakeram7_128x64,
                                                                  2 x fakeram7_64x256
=========  ===========  ======  ==========  ===========  =======  ==============================================

This gives 23 macros and 466,198 synthesized cells, against the 297,000
instances planned. The engine is larger than planned mainly because the
slice has about twice the flops of the estimate (section 5.1). A slice is
still under the sign-off capacity of 132,000 cells and under the 110,000
synthesized cells that one sign-off run of a level fits on this machine, so
the sizing parameter stays at its default. The sizing parameter is
``TRACKER_ENTRIES`` of ``sve_slice`` (32 to 128, default 112), set by its
default only, because a hardened block is placed with no parameter override.

Slice placement 1, whose outline section 5 gives, ran on an earlier
netlist of the slice (105,600 cells, 29,288 flops). Registering the miss
handler's write-back start then added 90 flops. The later change to the
bucket merge in the slice has not been synthesized yet.

The macros are single-port with no write mask. Their sizes and the power used
for IR analysis are listed below. The platform ships typical views only, so
every timing figure that rests on them is an estimate (the flow applies a 10%
derate).

================  ==============  =========  ====  =====  ==============  ==============
Macro             Size (um)       Area um2   Top   Slice  Power, full     Power, shift
================  ==============  =========  ====  =====  ==============  ==============
fakeram7_64x256   33.25 x 46.80   1,556.1    2     2      5.5 mW          0.2 mW
fakeram_256x128   16.72 x 84.00   1,404.5    0     2      4.5 mW          0.2 mW
fakeram7_128x64   16.72 x 21.60   361.2      0     1      2.0 mW          0.2 mW
fakeram_256x64    16.72 x 42.00   702.2      1     0      2.0 mW          0.2 mW
================  ==============  =========  ====  =====  ==============  ==============

The macro area is 6,282 um2 in a slice and 3,814 um2 in the top. All macros
have 218 ps clock to output and 50 ps setup and hold. Their simulation models
are the project's own, because a write must replace the whole row.

1.1  Units
----------

The top contains the units listed below, placed from the host edge westward.

=========================  ===========================================================================
Unit                       Function
=========================  ===========================================================================
sve_host_ingress           Host request register, address decode, epoch stamp, credit counters,
                           steering onto the west-pair and east-pair request buses
sve_host_egress            Flop FIFO of 8 places per pair bus, round-robin merge, host response
                           register, response staging in 2 x 64x256
sve_bus_stage              Pipeline register on a long bus
sve_context                Epochs, enables, lost bits, segment chains per region and slice, linked
                           free list in the 256x64 macro, command sequencer
sve_apb_bridge, sve_regs   APB3 slave on apb_clk, request and acknowledge handshake into the
                           register file on core_clk
sve_mbist                  March C- controller for all 23 macros
sve_shift_clock_divider    Two-bit Johnson counter on test_clk, four 100 MHz phases 2.5 ns apart
=========================  ===========================================================================

Each slice contains the units listed below, in data-flow order from its north
edge to its south edge.

=========================  ===========================================================================
Unit                       Function
=========================  ===========================================================================
sve_slice_ingress          Slice input register, credit return
sve_tracker                In-flight line tracker. Match fields in flops, payload in the 128x64
                           macro. Orders requests to one line
sve_index_cache            256 sets of 4 ways in the two 256x128 macros, dirty and pseudo-LRU bits
                           in flops, victim buffer of 32 entries
sve_index_miss             Bucket hash, fetch and search, write-back by fetch, merge and write,
                           bucket lock, epoch scrub, bucket table clear
sve_line_buffer            64 lines in 2 x 64x256 for reads that must not be refused, and 12
                           write-data lines in flops
sve_log_writer             Segment and next slot per region, segment requests
sve_dram_arbiter           Arbitration onto the DRAM port, tags, response routing
sve_slice_egress           Response register toward the top
=========================  ===========================================================================

SRAMs, clock gates, clock muxes and synchronizers are used only through the
wrappers ``sve_sram_*`` (with a memory-test collar), ``sve_clock_gate``,
``sve_clock_mux``, ``sve_sync`` and ``sve_reset_sync``.


2  Clocks, modes and resets
===========================

2.1  Clocks
-----------

The clocks are listed below. Setup uncertainty is 3% of the period and hold
uncertainty is 10 ps on every clock. Constraints are written in ps and fF.

============================  ================  ========  =========  ===========  =========================
Clock                         Source            Period    Setup      Modes        Reaches
                                                          uncert.
============================  ================  ========  =========  ===========  =========================
core_clk                      port core_clk     952 ps    28.6 ps    func         top and every slice
apb_clk                       port apb_clk      10 ns     300 ps     func         APB side of the bridge
test_clk                      port test_clk     2.5 ns    75 ps      every mode   shift clock divider
shift_clk0 to shift_clk3      divider outputs   10 ns     300 ps     shift,       slice k on its shift_clk,
                                                                     capture      the top on shift_clk0
shift_clk_out                 shift_clk0 at     10 ns     300 ps     shift,       the tester
                              its port                               capture
============================  ================  ========  =========  ===========  =========================

``test_clk`` is defined in every mode. Each divider phase leaves the divider
through an ``sve_clock_mux`` that ``test_mode`` holds low in func, whether or
not ``test_clk`` runs. The test clock then times only the divider's two
flops, and no shift clock reaches a register, a slice or ``shift_clk_out``. In shift and capture
``core_clk`` and ``apb_clk`` are held at 0 and are not defined.

``apb_clk`` is asynchronous to ``core_clk``. Every crossing between them goes
through ``sve_sync`` in the APB bridge's handshake or through
``sve_reset_sync``. MBIST runs on ``core_clk`` in func mode, so its paths are
timed in func.

The top and each slice select their clock with an ``sve_clock_mux`` on
``test_mode``: ``core_clk`` in func, ``shift_clk0`` in the top and
``shift_clk`` in a slice in test mode. A second mux in the top puts the APB
domain on ``shift_clk0`` in test mode, so that it can be scanned. Clock
gates are opened by ``scan_en`` in shift.

2.2  Shift clocks
-----------------

The divider is a two-bit Johnson counter on ``test_clk``, held in one state by
a synchronous clear while ``test_mode`` is 0. Its phase after ``test_mode``
rises is therefore fixed, and ``shift_clk_out`` shows it to the tester. The
phases are listed below, counting the rising edges of ``test_clk`` after
``test_mode`` has risen.

==========  ==================  ===============  ====================================
Clock       First rising edge   Rising at        Clocks
==========  ==================  ===============  ====================================
shift_clk0  test_clk edge 1     0 ns             top, slice 0, shift_clk_out
shift_clk1  test_clk edge 2     2.5 ns           slice 1
shift_clk2  test_clk edge 3     5.0 ns           slice 2
shift_clk3  test_clk edge 4     7.5 ns           slice 3
==========  ==================  ===============  ====================================

The stagger spreads the shift current of the four slices over the shared
bumps. The edges must reach the slice flops a quarter period apart within
150 ps. Each of the four spacings of a 10 ns period (shift_clk0 to
shift_clk1, and so on, up to shift_clk3 to the next shift_clk0) is measured
between the mean arrivals at the flops of the two slices and must lie within
2.5 ns +/- 150 ps. The window is shared as listed below.

===========================================  ==========  ==============================================
Contribution                                 Share       How it is held
===========================================  ==========  ==============================================
Divider outputs                              +/- 20 ps   Four equal output stages, placed together
Trunks from the divider to the slice pins    +/- 100 ps  Matched length, the near trunks detoured
Clock tree inside the slice                  +/- 30 ps   Identical hardened copies in one orientation
===========================================  ==========  ==============================================

The divider sits on the band at the die's centre line, fenced in a 10 um
square at x = 430.1 um in top placement 1. The horizontal distances to the
``shift_clk`` pins at the slice centres are 327, 109, 109 and 327 um, so the
trunks of slices 1 and 2 are routed with a detour to the length of the outer
ones. The trunks are not built yet, because the flow ends at placement.

2.3  Resets
-----------

``core_rst_n`` is synchronized by ``sve_reset_sync`` on ``core_clk`` in the
top, whose output drives the top's logic and the ``rst_n`` port of every
slice. Each slice synchronizes ``rst_n`` again. ``apb_rst_n`` is synchronized
on ``apb_clk``. Each synchronizer asserts asynchronously and releases after
two edges, and is bypassed in test mode. Only the synchronizer flops have an
asynchronous reset. The ports are closed by the asynchronously asserted
reset ahead of their registers. The reset lengths and the effect of each
reset are specified in the interface specification, section 11.


3  Modes
========

The modes are listed below.

=========  =========  =======  ===============================================
Mode       test_mode  scan_en  Purpose
=========  =========  =======  ===============================================
func       0          0        Function and MBIST at the core clock
shift      1          1        Scan shift on the four staggered shift clocks
capture    1          0        Capture at 100 MHz on the same clocks
=========  =========  =======  ===============================================

Each level has a constraint set for every mode. Scan is mux-D, and every scan
flop has a synchronous reset or none.


4  Request pipeline
===================

A host request reaches the DRAM port in 8 cycles on an index hit without
contention, for every slice. The stages and the longest wire of each are
listed below. Coordinates are those of the floorplan in section 5.

=====  =============================================  =======================  ==============================
Cycle  Stage                                          Unit                     Longest wire into the stage
=====  =============================================  =======================  ==============================
1      Host request register                          sve_host_ingress         host pins, adjacent
2      Decode, epoch stamp, credit check, steering    sve_host_ingress         local
3      Band register (east pair) or vertical          sve_bus_stage            370 um (east), 285 um (west)
       register (west pair)
4      Slice input register                           sve_slice_ingress        144 um
5      Tracker match, index read, victim search       sve_tracker,             macro access
                                                      sve_index_cache
6      Tracker allocate, way and epoch compare        sve_tracker,             macro output
                                                      sve_index_cache
7      DRAM arbitration                               sve_dram_arbiter         across the slice, 201 um
8      DRAM request register                          sve_dram_arbiter         local, pins adjacent
=====  =============================================  =======================  ==============================

The band register of the east pair stands where the bus splits, above the
channel between slices 2 and 3 (x = 648 um). The vertical register of the
west pair stands above the channel between slices 0 and 1 (x = 212 um). The
wire lengths are Manhattan distances from the middle of the host edge to
these points on the band's centre line, and from there to the slice's
north pins. The response buses run the same way back with one stage each.

Nothing holds the request stages at these points yet. In top placement 1
the placer put the east stage at about x = 457 um, nearer the host edge,
which moves most of its wire into cycle 4 (about 320 um to slice 3). No
path of cycles 3 and 4 failed there, with wires estimated from the
placement.

The tracker compares the request against registered entry fields in cycle 5
and allocates in cycle 6 from a free pointer computed one cycle ahead. One
bypass comparator against the entry allocated in the previous cycle catches
a same-line request in the next cycle. The number of the matched entry is
carried into cycle 6, and the order link is dropped if that entry is
released in cycle 5 or 6, so no request waits for a release that has
already happened. This match and allocate loop, with its fanout to every
entry, is the critical path under the SLVT cap, and its RTL is written first.

Cycles 5 and 6 are bounded by the macros. With 218 ps clock to output and the
10% derate, the read data arrives 240 ps into cycle 6. That leaves about
630 ps, after the setup uncertainty and the flop setup, for the four way
compares, the victim search and the allocation decision.


5  Floorplan
============

5.1  Slice area
---------------

Before the first synthesis the slice area was estimated with 0.36 um2 per
scan flop and 0.08 um2 per other cell, from 14,400 flops counted from the
slice's contents. That gave 15,594 um2 of cells and macros and an outline of
164 x 151 um at 63%.

Synthesis gives the slice 29,378 flops, about twice the estimate. The flops
of each unit are listed below.

=================  =======  ===============================================================
Unit               Flops    Largest registers
=================  =======  ===============================================================
sve_line_buffer    10,200   12 write-data lines of 512 bits (6,144), two queue stages and
                            the store register (1,604), state and address of 64 lines
sve_index_miss     6,276    Victim buffer and its bucket numbers (2,752), outstanding misses
                            (lines, offsets, buckets and epochs)
sve_tracker        4,843    Match fields of 112 entries
sve_index_cache    2,493    Dirty and pseudo-LRU bits (1,792), rows read and rows pending
sve_slice_egress   2,207    Three 528-bit data places and the response register
sve_dram_arbiter   2,004    Request, response and skid data registers (1,536), issue queue
sve_slice_ingress  585      Input data register and credit counters
sve_log_writer     560      Segment and next slot per region
Other              210      Request pipeline, reset synchronizer, slice body
Total              29,378
=================  =======  ===============================================================

The completion queue of ``sve_slice_egress`` has since grown from 8 to 32
places (section 6.5), which adds 438 flops. The slice now synthesizes to
107,425 cells and 30,053 flops.

The estimate missed mainly 512-bit data registers. The 12 write-data lines
are held in flops beside the line-buffer macros, not in them, and the line
buffer, the arbiter and the egress hold further 512-bit stages (about 5,200
flops) that cut their paths to one cycle. The miss handler also keeps its
outstanding misses and the victim buffer's bucket numbers in flops, 6,276
against the 2,900 estimated.

The outline is derived from the synthesized netlist by the floorplan
script. With every flop counted at the size of its scan twin the cells take
18,309.7 um2. With the macros (6,282.3 um2) at 63% and the pin-escape
keep-outs of the macros (1,416.0 um2) the core needs 40,451 um2. The slice
outline is 206.064 x 200.88 um with a 1.08 um margin to the rows, so the
core is 203.904 x 198.72 um and is filled to 62.9% (slice placement 1).
That is 1.67 times the area of the estimated outline.

5.2  Outline
------------

The outline is an L with a 2:1 bounding box of width W and height H. The CXL
controller's notch takes the north-east 0.55 W x 0.4 H. The four slices stand
side by side on the south edge, west to east, with 11.988 um channels
between them (12 um rounded down to whole sites), so
W = 4 x 206.064 + 3 x 11.988 = 860.22 um. Under the notch, 0.6 H holds a
2.16 um feed strip under the slices, the slice height, one channel and a
band of at least 45 um. The floorplan script chooses the slice's width and
height together so that this column meets H = W / 2, and then rounds H up
to whole rows: H = 434.16 um. The band is what remains under the notch:
434.16 - 172.8 (notch) - 11.988 (channel) - 200.88 (slice) - 2.16 (feed)
= 46.332 um. The outline of the first estimate and of top placement 1 are
listed below.

=====================================  ======================  ==========================
Item                                   First estimate          Top placement 1
=====================================  ======================  ==========================
Bounding box                           692 x 346 um            860.22 x 434.16 um
Notch (north-east)                     381 x 138 um            472.716 x 172.8 um
Bounding box area                      186,854 um2             373,473 um2
L outline area                         134,276 um2             291,788 um2
Slice outline, four copies             164 x 151 um            206.064 x 200.88 um
Channels                               12 um                   11.988 um
Band, along the notch's south edge     381 x 45 um             472.716 x 46.332 um
North-west block of the top            311 x 183 um            387.504 x 219.132 um
Top's own region                       74,058 um2              106,816 um2
=====================================  ======================  ==========================

The routed top (top route 4) is 865.404 x 440.64 um. Its slices are
207.36 x 203.04 um, and the SRAMs, slices and host pins were moved onto the
routing tracks, which left 11.664 um channels between the slices. The strip
under the slices is 4.32 um (16 rows) and holds the DRAM port buffers of
section 5.7. The top's region starts on the last row boundary inside one
channel above the slices, 11.88 um over them. The measured outline, from
which the die area is set, is listed below.

=====================================  ======================
Item                                   Top route 4
=====================================  ======================
Bounding box                           865.404 x 440.64 um
Bounding box area                      381,332 um2
Notch (north-east)                     475.74 x 174.96 um
Notch share of width and height        0.550 W x 0.397 H
L outline area (die area)              298,096 um2
Top's own region                       108,365 um2
=====================================  ======================

The slices are larger than estimated, so the die is too. The notch stays at
0.55 W x 0.4 H of the larger box, so the area left to the controller grows
with it. The top's region holds the top's 9,800 um2 of cells (flops at their
scan size) and 3,814 um2 of macros, which fill 12.8% of it. Its size is set
by the slices and the band, not by its own logic. Unused area is to be
filled with decap.

5.3  Band
---------

The band carries the east pair's buses, their stages, the divider and the
shift clock trunks. The wires that run along it are listed below.

=================================================  =======
Signals                                            Wires
=================================================  =======
East request bus                                   572
East response bus                                  532
Credits                                            6
Segment ports of slices 2 and 3                    30
Control ports                                      46
Memory-test ports                                  36
Reset, test mode and scan enable                   6
Scan chains of slices 2 and 3 (110 each, in, out)  440
Shift clock trunks                                 2
Total                                              1,670
=================================================  =======

The horizontal layers M2, M4 and M6 give 62.4 tracks per um (M2 has 7
tracks per 270 nm row). At 70% use, 1,670 wires need 38 um. The band's
46.3 um leave the rest for the stage registers' pin access and the clock
trunks.

5.4  Pins
---------

Host pins are on the notch's west-facing edge, with ``core_clk``, which
the controller drives, at the edge's south end. DRAM pins are on the south
edge directly under their slices' pins, on the slice pins' own layers. APB,
test and reset pins are on the west edge above the slices' channel. In each
slice the request and control pins are on the north edge and the DRAM pins on
the south edge. The pin counts of top placement 1's outline, with the chain
counts of section 9, are listed below against the slots of each edge. A
slot is every second track of the two pin layers named.

==============================  =====  ==========  ==========  ======
Edge                            Pins   Length      Layers      Slots
==============================  =====  ==========  ==========  ======
Top, host (notch, west-facing)  1,097  172.8 um    M4, M6      3,150
Top, DRAM, under each slice     1,109  206.064 um  M3, M5      5,008
Top, west, above the slices     1,129  219.132 um  M4, M6      3,993
Slice, north                    1,386  206.064 um  M3, M5      5,008
Slice, south                    1,109  206.064 um  M3, M5      5,008
==============================  =====  ==========  ==========  ======

The scan pins (520 in and 520 out) take most of the west edge, which still
has 3.5 slots per pin.

5.5  Macro placement
--------------------

The placement rules of the slice are listed below. The floorplan script finds
the macros by name and places them from these rules. All four copies of the
slice have the same orientation.

=================  ====================================================================================
Macro              Placement
=================  ====================================================================================
Tracker payload    Near the north pins, beside the tracker flops
Index tags,        Standing apart (84 um tall, pins on an 84 um edge), one mirrored, pin edges facing
index offsets      the index logic between them, with a pin-escape gap counted in the slice area
Line buffer (2)    Between the request pins and the DRAM pins, toward the south edge
=================  ====================================================================================

The top places its staging macros next to the host response register at the
host edge and its 256x64 macro beside the context logic in the north-west
block.

5.6  Routing layers and power
-----------------------------

Slices route on M1 to M6 and bring their supply pins out on M6. The top routes
signals on M1 to M7 and runs its grid on M7 to M9. M8 and M9 carry power from
VDD and VSS bumps on a 50 um grid over the outline, alternating in a
checkerboard. Top placement 1's outline holds 117 bumps (59 VDD, 58 VSS),
none over the notch.

5.7  Port cells
---------------

Every port that switches has a buffer of its own. The flow buffers the ports
before the last global placement and then keeps each port's own net out of
later repairs, which could otherwise fold the buffer into the logic behind
it. A port that lost its buffer in global placement gets one again there.

In the slice, each port's register (the one flop behind an input, or ahead
of an output through one inverter at most) is fixed 2 um inside the core
edge next to its pin before the last global placement, so the logic is
placed around it. The port buffer then goes 1 um inside the edge, in front
of the pin. The top then sees a buffer's own drive at every slice output,
and every slice port is registered next to its pin.

The top's DRAM ports keep the slice pin's position and layer on the die's
south edge. Their buffers stand in the middle of the 4.32 um strip of rows
under the slices, straight above their pins, where the hold cells of the
DRAM inputs also go. The strip holds 1,109 buffers under each slice.


6  Throughput and buffer sizing
===============================

6.1  DRAM requests per host request
-----------------------------------

Each DRAM port takes one request per cycle, and one host request per cycle
gives each slice 0.25 requests per cycle on average. The DRAM requests of each
request type are listed below. A write-back is a fetch, merge and write of a
bucket, because DRAM writes whole lines, so it costs two requests. A line
held is one of the 64 line-buffer lines, held for one round trip.

=============================================  ================================================  ======  =====
Request                                        DRAM requests                                     Count   Lines
=============================================  ================================================  ======  =====
Live read                                      live read                                         1       0
Write, already logged in this epoch            live write                                        1       0
First write, entry cached from an older epoch  old-line read, live write, log append, and later  3 + 2   1 + 1
                                               the write-back of the dirty entry
First write, index miss                        bucket fetch, old-line read, live write, log      6       2
                                               append, write-back of the victim (fetch, write)
Snapshot read, hit                             log read or live read                             1       0
Snapshot read, miss                            bucket fetch, live read, and a log read if the    2 or 3  1
                                               bucket holds a copy
=============================================  ================================================  ======  =====

A lookup's bucket fetch is searched as it arrives, and only the matching
entry is kept, in the tracker payload of the request. It takes no buffer line.

With the testbench's 200-cycle memory model the round trip is 210 cycles.
A slice keeps up with its share of the host requests as long as its DRAM
requests stay under one per cycle, its lines in use (line rate x 210) under
64 (52 for the request pipeline's reads), its victims in flight under 32 and
its tracker entries in use under 112.

6.2  Tracker
------------

A tracker entry is held for about one round trip by a first write and by a
snapshot read that misses. A live read, a write that is already logged and a
snapshot read that hits free their entry when their read or write issues. A
live read carries the host tag in its DRAM tag, so its data goes to the
response path without a lookup and without a line, and ``dram_rsp_ready`` may
fall only for such host data.

At 112 entries and 200 cycles a slice sustains 112/200 = 0.56 lines per cycle
of requests that hold an entry for no more than one memory latency. This is
measured with one-slice traffic of live reads and of writes to lines already
logged, in equal numbers, offered at one request per cycle. That traffic is
bounded by the pair bus and the DRAM port at one request per cycle, and must
reach at least 0.56 lines per cycle. Requests that hold an entry for a round
trip cost three or more DRAM requests, so the DRAM port bounds them first.

6.3  Line buffer
----------------

The line buffer holds 64 lines in its two 64x256 macros, one access per cycle.
Host write data waits beside it in 12 write-data registers, because the
single-port buffer cannot also take the stores of DRAM responses at full
rate.

* The 12 write-data registers are filled under the top's write-data credits.
  The data of a write waits there only until its live write has issued. The credit loop (credit check in cycle 2, live write issued in
  cycle 8, the credit back through the slice's output register, the band
  stage and the top's counter) is 10 cycles, and the registered
  ``host_req_ready`` needs 2 more in reserve. 12 registers therefore let one
  slice take one write per cycle.
* The 64 lines serve the reads that must not be refused: old-line reads, the
  live reads of snapshot reads that miss, and the bucket fetches of
  write-backs, in which the victim is merged. Each reserves its line before
  it issues and holds it until the log append, the response or the bucket
  write has issued, about 210 cycles. The reads that the request pipeline
  reserves may hold at most 52 lines, so that a write-back always finds one.

52 lines sustain 52/210 = 0.25 pipeline reservations per cycle per slice,
the full host rate on a slice when every request is a first write that hits
an older entry. A first write that misses and writes back a victim holds two
lines, one of them for the write-back, so the 64 lines bound such writes at
64/(2 x 210) = 0.15 per cycle per slice.

6.4  Victim buffer
------------------

A dirty current victim stays in the victim buffer from its eviction until its
bucket write issues, about 213 cycles, and up to two round trips where
first writes share its bucket, because its write-back waits for the fetches
and write-backs of that bucket issued before it. Evictions come from first writes that
miss, so the buffer's 32 entries bound such writes at 32/213 = 0.15 per cycle
per slice, close to the bound of the lines (section 6.3). The buffer is
searched beside the four ways in cycle 5, so it is not made larger than
needed. The DRAM port alone would allow 1/6 x 210 = 35 victims in flight.

6.5  Response path
------------------

Every slice returns its responses against credits from a queue of its own in
the merge of its pair, 4 places deep, so both slices of a pair can send in
the same cycle. The merge forwards one response per cycle onto the pair bus,
round-robin between the two queues, against credits from the pair's queue at
the host end, again 4 places deep. A slice alone returns one response per
cycle only while its credit loop (place freed, credit back, response forward
into the place) is no longer than 4 cycles. The two pair queues merge round-robin into the
host response register. While ``host_rsp_ready`` is low, the merged responses
go to the staging, 64 responses in 2 x 64x256 with their tags and flags in
flops. The staging is written at most once per cycle while ready is low, and
read only in a cycle without a write. A macro holds its read data until its
next read, so a staged response waits at the macro's output until the host
register takes it. Staged responses leave ahead of the pair queues.

Every request gets one response, so at one request per cycle the host
response register is busy in nearly every cycle, and a cycle in which it
sends nothing is not made up later. Responses that arrive faster than the
port drains them wait along the path. Read data that a slice cannot pass on
waits in the memory while ``dram_rsp_ready`` is low. Write completions wait
in the slice's completion queue, behind the read data, which takes the
response credits first. When that queue is full the arbiter holds the live
write that would complete next, the request pipeline stops behind it and
keeps its write-data lines, and ``host_req_ready`` falls for want of
write-data credits. The completion queue therefore holds 32 completions. In
the throughput phase of the workload run one slice holds up to 23 of them.
With 8 places the host port took 0.981 requests per cycle.

6.6  Workload
-------------

The sustained workload of the testbench has two phases. The throughput phase
offers one host request per cycle, with ``host_rsp_ready`` high, in the mix
listed below, and prints the figure ``host_requests_per_cycle``, which must be
at least 1.0. The bounds of section 6.1 are worked for this mix after the
table.

=====================================================  ========
Request                                                Share
=====================================================  ========
Live read                                              40%
Write to a line already logged in this epoch           30%
First write, entry cached from an older epoch          10%
First write, index miss                                10%
Snapshot read of a logged line (hit)                   5%
Snapshot read of a line not written since the open     5%
=====================================================  ========

The mix costs 1.95 DRAM requests per host request, which is 0.49 per cycle
on each DRAM port. It holds about 24 lines, about 13 tracker entries and
about 10 victims per slice. The host port itself is the only bound that the
mix reaches.

The worst-load phase makes every write a first write that misses and evicts
a dirty current entry, which costs six DRAM requests (section 6.1), and fills
the rest of the host rate with live reads. Before the phase, first writes
fill 32 index sets of each slice with dirty current entries, and the phase
writes only lines of those sets. Each of its lines has a bucket that no other
write of the run uses in its slice, so no lookup waits for another's bucket.

The victim buffer and the lines bound these first writes at about 0.15 per
cycle per slice (sections 6.3 and 6.4). A write-back waits for the fetches
and write-backs of its bucket that were issued before it (interface
specification, section 5.4), which leaves a little less. The phase offers 9
first writes and 7 live reads in every 16 requests of a slice, the slices in
turn. The host port then takes 0.99 requests per cycle, and each DRAM port
carries 0.93, the most that host traffic gives. A larger share of first
writes stops the host port more often (10 in 16 gives 0.90 host requests and
0.92 DRAM requests per cycle), and a smaller one trades six-request writes
for one-request reads (8 in 16 gives 1.00 and 0.87).

The phase starts at cycle 16,000 of the run, and the testbench fails if the
phases before it have not ended by then. Its window spans cycles 16,400 to
18,400, which at 952 ps are 15,612.8 to 17,516.8 ns, printed as the figures
``worst_load_start_ns`` and ``worst_load_end_ns``. Over the window the
testbench prints ``worst_load_host_requests_per_cycle`` and
``worst_load_dram_requests_per_cycle``, and the latter must be at least
0.92. Power and IR are taken over this window, at the SS corner.


7  Timing budgets
=================

7.1  Functional port budgets
----------------------------

Port budgets are external delays, counted from the mean clock arrival at the
level's port registers. The clock tree keeps the port registers within 30 ps
of that mean. The budgets of both levels in func mode are listed below,
maximum over minimum. The slice's budgets are derived from the top's. Its
DRAM port is wired straight through the top to pins directly under the
slice, so it gets the top's budget plus 50 ps for the top's port buffer
and its feed through the strip under the slice.
Every boundary between the top and a slice is registered on both sides, so
the slice's north ports get half the period each way. The scan pins carry
nothing in func but keep a budget at the core clock, so that every port is
constrained in every mode. The top's share is 100 ps, and the slice's
476 ps covers the top's 100 ps and its route from the west edge, half the
period in all. With ``scan_en`` held at 0 no scan flop loads its scan
input, so the top declares the scan pins' setup false at the core clock in
func and keeps their hold check (design review, finding L5). The slice's
DRAM inputs may change 50 ps before the mean clock arrival (a minimum input
delay of -50 ps), so that the slice carries hold margin of its own on that
path (finding L7).

=======  ==================================  ====================  ====================
Level    Ports                               Input delay           Output delay
=======  ==================================  ====================  ====================
top      host_req_*, host_rsp_*              330 / 0 ps            330 / 0 ps
top      dramk_*                             380 / 0 ps            400 / 0 ps
top      apb_*, irq (apb_clk)                4.0 / 0 ns            4.0 / 0 ns
top      scan_in, scan_out                   100 / 0 ps            100 / 0 ps
slice    dram_*                              430 / -50 ps          450 / 0 ps
slice    req_*, rsp_*, seg_*, ctl_*,         476 / 0 ps            476 / 0 ps
         mbist_*
slice    scan_in, scan_out                   476 / 0 ps            476 / 0 ps
=======  ==================================  ====================  ====================

The port budgets between the levels hold only if the slices' registers see
the top's mean clock arrival. The tree builder balances each slice's
``core_clk`` pin by the insertion delay of the slice's view, on estimated
wires, and the routed top drifts from that estimate by tens of ps. In top
route 4 the slices' registers were first clocked 88 ps before the top's
mean, which cost the DRAM inputs 88 ps of setup. After the tree, delay cells
in front of each slice's ``core_clk`` pin therefore bring the slice's
registers (pin latency plus insertion delay) to within 15 ps of the top's
mean arrival at SS, as estimated, plus a lead of 40 ps. The DRAM inputs need
the slices no earlier and the combinational DRAM outputs
(``dram_req_valid``, ``dram_rsp_ready``) no later: with a lead of 0 the
inputs missed by 33 ps, with 80 ps the outputs by 22 ps.

A reset asserts asynchronously. Its assertion is bounded only from the
reset pin to the asynchronous clears of the ``sve_reset_sync`` flops, which
are the only flops with one, and has no hold check. The bound is one period
of its clock at the top (``core_rst_n`` 952 ps, ``apb_rst_n`` 10 ns) and half
a period at the slice (``rst_n`` 476 ps, like a north port). It does not
reach every flop. The paths onward from a synchronizer, to the synchronous
resets and to the gates that close the ports, are timed from the
synchronizer's clock like any register path.

The top's synchronized core reset enters each slice at ``rst_n``, which
reaches only the slice's own synchronizer. Its assertion clears that
synchronizer at once, and the slice's synchronous resets and port gates
follow from the synchronizer's output. As a path inside ``core_clk`` it is
bounded to two periods, with no hold check. The bound holds because the
top's synchronizer (``u_core_reset_sync``) clears both its stages while
``core_rst_n`` is low and raises its output only at the second ``core_clk``
edge after ``core_rst_n`` rises. Each assertion at a slice's ``rst_n`` thus
lasts longer than the assertion of ``core_rst_n``, which is at least 40 core
cycles (interface specification, section 11.1). The release is synchronized
again in the slice, so its arrival only moves the slice's release by one
cycle. In test mode the synchronizer passes ``core_rst_n`` straight through,
and shift and capture hold it inactive.

Paths between ``apb_clk`` and ``core_clk`` are bounded to one core period
each way, with no hold check. The bridge's handshake holds the address and
data until the acknowledge returns, so they settle before the synchronized
request is seen.

7.2  Test-mode port budgets
---------------------------

In shift and capture every port is budgeted against the shift clock of the
logic behind it. The top's own ports and chains and the chains of slice 0
are timed on ``shift_clk0``, and the DRAM and scan pins of slice k on
``shift_clk`` k. Inputs change between 2.0 and 4.0 ns after the clock edge,
and outputs are strobed so that a change up to 4.0 ns after the edge is
seen. The budgets are listed below, maximum over minimum.

=====  ===========================================  ===========  ==========  ===========
Level  Ports                                        Clock        Input (ns)  Output (ns)
=====  ===========================================  ===========  ==========  ===========
top    scan_in, scan_out of the top and of slice 0  shift_clk0   4.0 / 2.0   4.0 / 0
top    scan_in, scan_out of slice k                 shift_clk k  4.0 / 2.0   4.0 / 0
top    host_*, apb_*, irq                           shift_clk0   4.0 / 2.0   4.0 / 0
top    dramk_*                                      shift_clk k  4.0 / 2.0   4.0 / 0
slice  scan_in, scan_out                            shift_clk    5.5 / 2.0   5.5 / 0
slice  dram_*                                       shift_clk    4.5 / 2.0   4.5 / 0
slice  req_*, rsp_*, seg_*, ctl_*, mbist_*          shift_clk    8.75 / 0    8.75 / 0
=====  ===========================================  ===========  ==========  ===========

The budgets count from the mean arrival of shift clock k at its
registers, not from the ``shift_clk_out`` pin. Each delay takes the
reference that the sign-off command's ``at_mean_arrival`` gives for its
clock. Once the clock tree is built, that is the clock pin of the level's
own register of the clock nearest the clock's mean arrival. Before the tree
it is the clock's ideal edge. Hardened blocks do not count as registers of
the top, so ``shift_clk1`` to ``shift_clk3``, which clock no register of the
top's own, keep their edge at the divider output, k x 2.5 ns after
``shift_clk0``'s, as the reference of the top's budgets for slices 1 to 3.
In the slice the budgets count from the mean arrival of ``shift_clk`` at
the slice's registers.

``shift_clk_out`` is defined as a clock generated from ``shift_clk0`` at
its port, so its delay from the divider is timed and reported, but no budget
refers to it. The tester sees the phase on ``shift_clk_out`` and must add
the difference between the reference's arrival and that of
``shift_clk_out``, which is to be taken from the timing after the clock
tree is built.

``test_mode`` and ``scan_en`` are static in each mode and are set as
constants. The tester changes them only with every shift clock stopped for
at least one period. The layout flow, which sees shift and capture at once,
gives ``scan_en`` the budget of ``scan_in`` so that its paths are buffered
and held. ``core_rst_n``, ``apb_rst_n`` and ``rst_n`` are held inactive, and
``core_clk`` and ``apb_clk`` are held at 0, in shift and capture.

The slice's scan budgets add 1.5 ns for the top's route from the west edge
(up to about 880 um to slice 3 in top placement 1), and its DRAM budgets
0.5 ns. In capture, a path from the
top (shift_clk0) to slice k or back has a window of 2.5 ns in the worst case
(into slice 1, and out of slice 3), and it is shared half and half between
the levels, so the slice's north ports get 1.25 ns of the 10 ns period.

7.3  Partition budgets
----------------------

The budgets of each level are listed below. The cell capacities are the
sign-off limits, twice the planned instances, and the synthesized cells are
within them.

==============================  =========================  =========================
Budget                          sve_slice                  sve_top
==============================  =========================  =========================
Planned instances               66,000                     33,000
Synthesized cells               105,546                    44,014
Cell capacity at sign-off       132,000                    66,000
Outline                         206.064 x 200.88 um,       L outline less the slices,
                                62.9%                      12.8% filled
Routing layers                  M1 to M6                   M1 to M7, grid M7 to M9
Static IR drop at 1.25 x load   0.6%                       1.8%
SLVT cells                      at most 25%                at most 25%
Hold buffers                    under 7% of cell area      under 7% of cell area
==============================  =========================  =========================


8  Power grid and IR drop
=========================

The requirement allows a static drop of 3% per rail at 1.25 times the worst
functional load, and again at 1.25 times a random-fill shift. Drops of the
levels add, and drop scales with current. The drop at 1.25 times the load is
shared as 0.6% for the slice, which carries only its own current from its M6
supply pins, and 1.8% for the top, whose grid carries all four slices'
current from the bumps, so the sum meets the requirement with 0.6% of the
supply to spare. Sign-off analyses the drop at the power of the worst-load
window itself (section 6.6), 1.0 times the load, where the shares are 0.48%
for the slice and 1.44% for the top, 3.0 mV and 9.1 mV at 0.63 V.

The macro power at full rate is 22 mW in each slice and 13 mW in the top. The
logic power comes from the activity of the worst-load window (section 6.6).
In the shift case every macro takes 0.2 mW and the logic takes the activity
of a random-fill shift, with the four phases spreading the slices' current.
That case is analysed by the project's own script.

The grids of both levels are listed below. The slice's M5 straps stand at
half the M6 pitch, because most of its drop is along the cell rails between
M5 straps: at 5.4 um the slice dropped 0.78% (VDD) and 0.86% (VSS) at the
power of the whole workload run (slice sign-off 2).

=======  ===========================================  ===========================================
Layer    Slice                                        Top
=======  ===========================================  ===========================================
M1, M2   rails on every row                           rails on every row
M5       0.12 um pairs, 2.7 um pitch                  0.12 um pairs, 10.8 um pitch, one more pair
                                                      2.5 um inside the notch's west edge
M6       0.288 um pairs, 5.4 um pitch, supply pins    0.288 um pairs, 10.8 um pitch
M7       none                                         0.544 um pairs, 10.8 um pitch, and 5.4 um
                                                      over each slice, a pair astride its centre
M8       none                                         1.4 um straps, VDD and VSS in turn, 2.5 um
                                                      apart
M9       none                                         1.4 um straps, VDD and VSS in turn, 2.5 um
                                                      apart, fed at the bumps
SRAMs    M5 straps meet the M4 bars                   M5 0.12 um at 2.16 um, M6 0.288 um at 4.32 um,
                                                      M7 0.544 um pairs at 5.4 um
=======  ===========================================  ===========================================

The top's grid in this form comes from top routes 5 and 6: with M8 only
under the bump rows, current into the staging SRAMs ran up to 34 um along
M7 and dropped 4.95% and 5.12% (top sign-off 2), 1.85% and 2.28% after.
Denser M7 over the SRAMs (top route 7) gave 1.92% and 2.15%: the cells in
the corner beside the notch, which has no grid, dropped about as much,
because the staging SRAMs' 17 mW spread from the bumps over M8 and M9, at
0.4 ohm a square as resistive as the layers below. M9 straps every 10 um in
place of 50 um gave 1.60% and 1.86%, and the present mesh, whose straps
cover 56% of M8 and of M9, gives 0.93% and 1.17% (top route 8) without the
slices' current. With it, the worst drop lies over the slices, because the
analysis feeds each slice's current into its M6 straps at the slice's centre
line. There the core grid's M7 straps every 10.8 um read 1.80% and 1.96%,
and M7 pairs every 5.4 um over each slice 1.11% and 1.36% (estimates with
the router's grid analysis, at 80.7 mW a slice on top route 8 and 85.7 mW
on top route 12). Pairs
every 2.7 um took a quarter of the top's M7 tracks, and global routing
overflowed (top route 10).
The buffer strip under the slices starts one row above the die's edge,
whose rail the DRAM pins keep from any M5 strap.


9  Scan
=======

Each level's chain count is at least its scan flop count over 270, rounded
up, so that every chain holds at most 300 flops with room for the flops that
later changes add. Each chain is clocked by one shift clock, so no chain
crosses a phase and no lockup latch is needed. The reset synchronizers'
flops, which have an asynchronous clear, and the divider's two flops stay off
the chains. The counts from the first synthesis are listed below.

=========  ==========  ==========  ===========  ===========  =============
Level      Flops       Scan flops  Rule         Chains in    Longest chain
                                   (flops/270)  the RTL      (balanced)
=========  ==========  ==========  ===========  ===========  =============
sve_slice  29,378      29,376      109          110          268
sve_top    20,048      20,040      75           80           251
=========  ==========  ==========  ===========  ===========  =============

The RTL sets 110 and 80 chains, one and five above the rule. Before the
first synthesis the counts were estimated at 54 and 61 chains from 14,400
and 16,400 flops, and the first RTL had 56 and 32. Slice placement 1 and top
placement 1 ran with 56 and 32 chains, whose longest chains held 523 and 645
flops.

The completion queue of section 6.5 later added 438 flops to the slice
(30,053), for which the rule would ask 112 chains. The slice keeps 110, so
that the ports of both levels stay as they are. Its chains then hold about
273 flops, still under the limit of 300, with less room for later changes.

The scan ports are declared in the RTL with these counts, tied low and
stitched by location after the first global placement. Each chain runs
through the registers of one clock gate before it moves to the next. The
gates' groups follow a serpentine over their centres, and each group is
taken in a serpentine of stripes about three flops tall. A hop between two
gated branches sees the tree's coarse balance between them as hold skew in
shift: in top route 3, whose chains followed location alone, such hops
carried 22,161 of the top's 27,032 hold cells. The scan enable is buffered
as a tree whose leaves drive at most 32 pins within 20 um, built again after
the last global placement so that the leaves follow the registers' final
places. The top's scan vector carries
its own chains and then those of slices 0 to 3, so it has the top's count
plus four times the slice's, 520 pins each way.


10  Verification
================

A Python reference model and two Murphi models (the messages, and the tracker
and index pipeline) come before the tracker, index and context RTL. The
self-checking testbench is written from the interface specification by other
hands than the RTL.

10.1  Protocol models
---------------------

The two Murphi models check the ordering and index protocol of one slice.
Their sizes, results, broken variants and counterexamples are given in the
models' datasheet (Dezful-SVE Protocol and Reference Models). Both run at
the smallest size at which requests collide: two lines of one region that
share one index set and one bucket, two tracker entries and a one-entry
victim buffer. ``make model`` runs them outside CI. They are listed below.

================  ================================================  ==========================
Model             Checks                                            Result
================  ================================================  ==========================
sve_messages.m    Slice against DRAM, host and top in atomic        8,255,588 states, 102 s,
                  transaction steps: requests, DRAM reads and       no error, 11 covers
                  writes, bucket fetch, merge and write-back, log
                  append, segment grants, open and close with
                  drain and scrub, lost regions
sve_pipeline.m    Slice cycles 4 to 7: tracker match and            1,001,626 states, 39 s,
                  allocation, both bypasses, index row              no error, 11 covers
                  read-modify-write with same-set forwarding,
                  victim buffer, bucket lock, line-buffer
                  reservation
================  ================================================  ==========================

Both check ownership (one unlinked entry per line, one index entry per line
in the way and the victim buffer), data (a snapshot read returns the line
at the open, a live read the last write, no line logged twice in one epoch),
the order of same-line releases, and freedom from deadlock once the host
stops. A message that a state does not expect stops the run with an error.

The message model found one fault in the plan as it stood. A region was
marked lost only by the top's stamp at ingress, so a snapshot read accepted
before a full bucket dropped its line could return data written after the
snapshot. The slice now applies its own lost bit from the cycle of the loss
(interface specification, section 9.4). Every other counterexample comes
from a broken variant that removes one rule of this plan: both halves of the
release bypass, the allocate bypass, same-set forwarding, the victim-buffer
search, the fill's second pass, the bucket fetch before a write-back, the
drain before an open and the scrub before an epoch wraps. Each gives a
counterexample, so each rule is needed. The models' datasheet, section 3,
gives each counterexample as a testbench case.

Where the plan was open, the models' writer had to decide, and the RTL
follows these choices (the models' datasheet, section 4):

* A woken entry and the fill of a write miss pass through cycles 5 and 6
  again, and the fill chooses its victim from the row as it is then.
* A new request takes the index macro's read. Updates wait in one update
  register and are written in a cycle with no lookup, and a lookup of the
  same set takes that register's row.
* A fill that would evict a dirty current entry into a full victim buffer
  passes again later.
* A line-buffer line is reserved when the arbiter grants the read that
  needs it.
* A snapshot read that misses releases its entry when its data has been
  passed on.
* ``ctl_open`` and ``ctl_scrub`` are sent only while the slice is idle.

The models leave out the write-data lines, ``dram_req_ready`` (always high),
the response path toward the host, core reset, initialization and MBIST.
The memory performs each request when it issues and answers reads in any
order, which is exact because it keeps issue order for one address. The
message model has no pipeline timing, and the pipeline model has no log
segments or lost outcome and carries data only as a version label. Neither
contends for the bucket lock, which needs a third line or a second victim
entry, and those sizes ran past five minutes. The lock is left to the
testbench (test=index, two evictions into one bucket and a lookup during
their write-backs). The pseudo-LRU rule is not specified, so the testbench
checks a full bucket by the region's lost state, not by the line dropped.
The free list empties only after more than 192 x 65,536 logged lines, which
the testbench does not reach at full size, so an empty free list is covered
by the models and the reference model alone.

10.2  Testbench runs
--------------------

The runs of the testbench are listed below, and the findings of the design
review name them.

==================  ============================================================================
Run                 Content
==================  ============================================================================
test=workload       Throughput phase (``host_requests_per_cycle``), then the worst-load phase
                    whose window gives power
test=slice_rate     One-slice traffic against TRACKER_ENTRIES/200, each live read in the index
                    set of the logged write behind it, then first writes to lines of an older
                    epoch between snapshot reads that miss, which fill the line buffer, and
                    snapshot reads that miss waiting behind 24 write-backs, which take the
                    line buffer's top lines as the write-backs end
test=latency        Index-hit latency, also of the first logged write after a command
test=snapshot       Snapshot semantics, same-line ordering, request meeting a release
test=index          Same-set updates, update during a fill, evictions, write-backs, two
                    evictions into one bucket, re-access of an evicted line, 48 snapshot reads
                    a slice found logged in their buckets whose live reads return after the
                    drop, then an open
test=limits         Register rules, full bucket, epoch wrap scrub, segments freed on close,
                    48 first writes whose victims share one bucket, a full-bucket drop in the
                    cycle of another bucket write
test=open_traffic   Snapshot open and close under traffic, APB against host
test=reset_core     Core reset alone in mid-traffic, and with an evicted entry in each victim
                    buffer whose write-back fetch is held
test=reset_apb      APB reset alone in mid-traffic
test=reset_both     Both resets, from random DRAM contents and at each cycle of a crossing
test=mbist          MBIST under traffic, passing and with an injected macro fault, and the
                    phase of shift_clk_out after test_mode rises
test=stress         Both pairs returning in one cycle, host_rsp_ready low past the staging,
                    DRAM port stalled 400 cycles under a write burst to one slice
==================  ============================================================================

The project's own scripts cover the scan shift through every chain, the
four-state reset check, flat timing across the hierarchy, the SLVT share,
the hold-buffer area, the shift clock spacing, the chain lengths, the
floorplan rules and the shift IR. The floorplan rules check also covers the
pin sides and the routing layers.
