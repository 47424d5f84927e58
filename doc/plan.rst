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
sizes and margins. Figures marked as estimates rest on the architecture
plan's area method and on typical-only SRAM views, and are replaced at the
first synthesis.


1  Levels and memories
======================

The levels and their macros are listed below. The instance counts are
estimates until the first synthesis.

=========  ===========  ======  ===================  ==============================================
Level      Module       Copies  Planned instances    Macros in each copy
=========  ===========  ======  ===================  ==============================================
top        sve_top      1       33,000 (own logic)   2 x fakeram7_64x256, 1 x fakeram_256x64
slice      sve_slice    4       66,000               2 x fakeram_256x128, 1 x fakeram7_128x64,
                                                     2 x fakeram7_64x256
=========  ===========  ======  ===================  ==============================================

This gives 23 macros and about 297,000 instances. The sizing parameter is
``TRACKER_ENTRIES`` of ``sve_slice`` (32 to 128, default 112), set by its
default only, because a hardened block is placed with no parameter override.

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
sve_line_buffer            64 lines in 2 x 64x256, split into 12 write-data lines and 52 lines for
                           reads that must not be refused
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
test_clk                      port test_clk     2.5 ns    75 ps      shift,       shift clock divider
                                                                     capture
shift_clk0 to shift_clk3      divider outputs   10 ns     300 ps     shift,       slice k on its shift_clk,
                                                                     capture      the top on shift_clk0
============================  ================  ========  =========  ===========  =========================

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

The divider sits on the band at the die's centre line (x = 346 um). The
horizontal distances to the ``shift_clk`` pins at the slice centres are
264, 88, 88 and 264 um, so the trunks of slices 1 and 2 are routed with a
detour to the length of the outer ones.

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
3      Band register (east pair) or vertical          sve_bus_stage            303 um (east), 243 um (west)
       register (west pair)
4      Slice input register                           sve_slice_ingress        122 um
5      Tracker match, index read, victim search       sve_tracker,             macro access
                                                      sve_index_cache
6      Tracker allocate, way and epoch compare        sve_tracker,             macro output
                                                      sve_index_cache
7      DRAM arbitration                               sve_dram_arbiter         across the slice, 151 um
8      DRAM request register                          sve_dram_arbiter         local, pins adjacent
=====  =============================================  =======================  ==============================

The band register of the east pair stands where the bus splits, above the
channel between slices 2 and 3 (x = 522 um). The vertical register of the
west pair stands above the channel between slices 0 and 1 (x = 170 um). The
response buses run the same way back with one stage each.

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

The slice area is estimated with 0.36 um2 per scan flop and 0.08 um2 per
other cell. The flop count is estimated from the slice's contents as listed
below.

===========================================================  =========
Flop group                                                   Flops
===========================================================  =========
Port registers, north and south                              2,300
Tracker match fields (112 x line, state and order link)      4,700
Index dirty and pseudo-LRU bits                              1,800
Victim buffer and bucket lock list                           2,900
Data pipeline stages                                         1,500
Log pointers, epochs, counters and control                   1,200
Total                                                        14,400
===========================================================  =========

The remaining 51,600 of the 66,000 instances take 4,128 um2 and the flops
5,184 um2, so the cells take 9,300 um2. With the macros (6,282 um2) that is
15,594 um2, which at 63% utilization needs 24,750 um2. The slice outline is
164 x 151 um (24,764 um2, 63.0%). This is an estimate, replaced at the first
synthesis.

5.2  Outline
------------

The outline is an L with a 2:1 bounding box of width W and height H. The CXL
controller's notch takes the north-east 0.55 W x 0.4 H. The four slices stand
side by side on the south edge, west to east, with 12 um channels between
them, so W = 4 x 164 + 3 x 12 = 692 um and H = 346 um. The band along the
notch's south edge is what remains under the notch:
346 - 138 (notch) - 12 (channel) - 151 (slice) = 45 um. The slice width is
the one free choice, and 164 um is chosen because it gives the band the
height that its wires need (section 5.3). The outline is listed below.

=====================================  ===============================
Item                                   Value
=====================================  ===============================
Bounding box                           692 x 346 um
Notch (north-east)                     381 x 138 um
Die area                               186,854 um2
Slice outline, four copies             164 x 151 um
Channels                               12 um
Band, along the notch's south edge     381 x 45 um
North-west block of the top            311 x 183 um
=====================================  ===============================

The top's region (the north-west block and the band, 74,058 um2) holds the
top's estimated 7,200 um2 of cells (about 16,400 flops, most of them in the
egress FIFOs) and 3,814 um2 of macros. That is 17,500 um2 at 63%, so the
region has ample room. Unused area is filled with decap.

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
Scan chains of slices 2 and 3 (56 each, in, out)   224
Shift clock trunks                                 2
Total                                              1,454
=================================================  =======

The horizontal layers M2, M4 and M6 give 62.4 tracks per um (M2 has 7
tracks per 270 nm row). At 70% use, 1,454 wires need 33 um. The band's 45 um
leave the rest for the stage registers' pin access and the clock trunks.

5.4  Pins
---------

Host pins are on the notch's west-facing edge, DRAM pins on the south edge
under their slices, and APB, test and reset pins on the west edge. In each
slice the request and control pins are on the north edge and the DRAM pins on
the south edge. The pin counts against the slots of each edge are listed
below. A slot is every second track of the two pin layers named.

==============================  =====  ========  ==========  ======
Edge                            Pins   Length    Layers      Slots
==============================  =====  ========  ==========  ======
Top, host (notch, west-facing)  1,096  138 um    M4, M6      2,515
Top, DRAM, under each slice     1,109  164 um    M5, M7      2,989
Top, west                       602    346 um    M4, M6      6,307
Slice, north                    1,278  164 um    M3, M5      3,986
Slice, south                    1,109  164 um    M3, M5      3,986
==============================  =====  ========  ==========  ======

The west edge count uses the RTL's first chain counts (32 and 56). It grows
with the chain counts fixed at the first synthesis and stays far below its
slots.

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
checkerboard, which gives about 75 bumps over the die.


6  Throughput and buffer sizing
===============================

6.1  DRAM requests per host request
-----------------------------------

Each DRAM port takes one request per cycle, and one host request per cycle
gives each slice 0.25 requests per cycle on average. The DRAM requests of each
request type are listed below. A write-back is a fetch, merge and write of a
bucket, because DRAM writes whole lines, so it costs two requests. A line
held is one of the 52 line-buffer lines, held for one round trip.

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
52, and its tracker entries in use under 112.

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
It is split in two parts, because host write data could otherwise fill it
while the DRAM port is busy, so that no old-line read could reserve a line
and the slice would stop.

* 12 lines hold host write data, under the top's write-data credits. The data
  of a write waits there only while the DRAM port cannot take its live write.
  The credit loop (credit check in cycle 2, live write issued in cycle 8, the
  credit back through the slice's output register, the band stage and the
  top's counter) is 10 cycles, and the registered ``host_req_ready`` needs 2
  more in reserve. 12 lines therefore let one slice take one write per cycle.
* 52 lines serve the reads that must not be refused: old-line reads, the live
  reads of snapshot reads that miss, and the bucket fetches of write-backs,
  in which the victim is merged. Each reserves its line before it issues and
  holds it until the log append, the response or the bucket write has issued,
  about 210 cycles.

52 lines sustain 52/210 = 0.25 reservations per cycle per slice. That is the
full host rate on a slice when every request is a first write that hits an
older entry, and 0.124 first writes per cycle per slice when every one misses
and also writes back a victim.

6.4  Victim buffer
------------------

A dirty current victim stays in the victim buffer from its eviction until its
bucket write issues, about one round trip. Evictions come from first writes
that miss, which the line buffer bounds at 0.124 per cycle per slice, so at
most 0.124 x 210 = 26 victims are in flight. The buffer holds 32. It is
searched beside the four ways in cycle 5, so it is not made larger than
needed. The DRAM port alone would allow 1/6 x 210 = 35, which the line
buffer never lets happen.

6.5  Response path
------------------

Every slice returns its responses against credits from the egress FIFO of its
pair bus. The credit loop (FIFO place freed, credit through the band stage to
the slice, response back through the slice's register and the band stage into
the FIFO) is 8 cycles, so each pair bus has 8 places, and one slice alone can
return one response per cycle. The two pair buses merge round-robin into the
host response register. While ``host_rsp_ready`` is low, the merged responses
go to the staging, 64 responses in 2 x 64x256, written at most once per cycle
and read only while it drains.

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
on each DRAM port. It holds about 24 of the 52 lines, about 13 tracker
entries and about 10 victims per slice. The host port itself is the only
bound that the mix reaches.

The worst-load phase opens a snapshot over an index that was just cleared and
makes every write the first to its line. Its half of first writes that miss
uses all 52 lines of each slice, and live reads fill the rest of the host
rate. Each DRAM port is then busy in about 87% of the cycles (0.124 x 6 +
0.126 x 1 per cycle), the most that host traffic can give, because the
lines bound the first writes. Power and IR are taken over this phase's
window, at the SS corner.


7  Timing budgets
=================

7.1  Functional port budgets
----------------------------

Port budgets are external delays, counted from the mean clock arrival at the
level's port registers. The clock tree keeps the port registers within 30 ps
of that mean. The budgets of both levels in func mode are listed below,
maximum over minimum. The slice's budgets are derived from the top's. Its
DRAM port is wired straight through the top to pins directly under the
slice, so it gets the top's budget plus 20 ps for the top's short feed.
Every boundary between the top and a slice is registered on both sides, so
the slice's north ports get half the period each way. The asynchronous
assertion of a reset is bounded to one period of its clock at the top
(``core_rst_n``, ``apb_rst_n``) and to half a period at the slice
(``rst_n``), like a north port, and has no hold check.

=======  ==================================  ====================  ====================
Level    Ports                               Input delay           Output delay
=======  ==================================  ====================  ====================
top      host_req_*, host_rsp_*              330 / 0 ps            330 / 0 ps
top      dramk_*                             380 / 0 ps            400 / 0 ps
top      apb_*, irq (apb_clk)                4.0 / 0 ns            4.0 / 0 ns
slice    dram_*                              400 / 0 ps            420 / 0 ps
slice    req_*, rsp_*, seg_*, ctl_*,         476 / 0 ps            476 / 0 ps
         mbist_*
=======  ==================================  ====================  ====================

7.2  Test-mode port budgets
---------------------------

In shift and capture every port is budgeted against the shift clock of the
logic behind it, as the tester sees it on ``shift_clk_out`` (shift_clk0)
plus k x 2.5 ns for ``shift_clk`` k. Inputs change between 2.0 and 4.0 ns
after the clock edge, and outputs are strobed so that a change up to 4.0 ns
after the edge is seen. The budgets are listed below, maximum over minimum.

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

``shift_clk_out`` is a clock generated from ``shift_clk0`` and forwarded to
its port, and is the reference for every budget above. ``test_mode`` and
``scan_en`` are static in each mode and are set as constants. The tester
changes them only with every shift clock stopped for at least one period.
The layout flow, which sees shift and capture at once, gives ``scan_en`` the
budget of ``scan_in`` so that its paths are buffered and held.
``core_rst_n``, ``apb_rst_n`` and ``rst_n`` are held inactive in shift and
capture.

The slice's scan budgets add 1.5 ns for the top's route from the west edge
(up to about 700 um), and its DRAM budgets 0.5 ns. In capture, a path from the
top (shift_clk0) to slice k or back has a window of 2.5 ns in the worst case
(into slice 1, and out of slice 3), and it is shared half and half between
the levels, so the slice's north ports get 1.25 ns of the 10 ns period.

7.3  Partition budgets
----------------------

The budgets of each level are listed below. The cell capacities are the
sign-off limits, twice the planned instances.

==============================  =========================  =========================
Budget                          sve_slice                  sve_top
==============================  =========================  =========================
Planned instances               66,000                     33,000
Cell capacity at sign-off       132,000                    66,000
Outline                         164 x 151 um, 63%          L outline less the slices
Routing layers                  M1 to M6                   M1 to M7, grid M7 to M9
Static IR drop at 1.25 x load   0.6%                       1.8%
SLVT cells                      at most 25%                at most 25%
Hold buffers                    under 7% of cell area      under 7% of cell area
==============================  =========================  =========================


8  Power grid and IR drop
=========================

The requirement allows a static drop of 3% per rail at 1.25 times the worst
functional load, and again at 1.25 times a random-fill shift. Drops of the
levels add, and drop scales with current, so 3% at 1.25 times the load is
2.4% at the load. It is shared as 0.6% for the slice, which carries only its
own current from its M6 supply pins, and 1.8% for the top, whose grid carries
all four slices' current from the bumps. The shares are applied at 1.25 times
the load, as the sign-off limits state, so the sum meets the requirement with
0.6% of the supply to spare. At 0.63 V the shares are 3.8 mV and 11.3 mV.

The macro power at full rate is 22 mW in each slice and 13 mW in the top. The
logic power comes from the activity of the worst-load window (section 6.6).
In the shift case every macro takes 0.2 mW and the logic takes the activity
of a random-fill shift, with the four phases spreading the slices' current.
That case is analysed by the project's own script.


9  Scan
=======

Each level's chain count is fixed at its first synthesis as its scan flop
count over 270, rounded up, so that every chain holds at most 300 flops with
room for the flops that later changes add. Each chain is clocked by one shift
clock, so no chain crosses a phase and no lockup latch is needed. The
estimates are listed below.

=========  ================  ==================  ==============
Level      Flops, estimate   Chains, estimate    First RTL value
=========  ================  ==================  ==============
sve_slice  14,400            54 (267 flops)      56
sve_top    16,400            61 (269 flops)      32
=========  ================  ==================  ==============

The scan ports are declared in the RTL with these counts, tied low and
stitched by location after global placement. The top's scan vector carries
its own chains and then those of slices 0 to 3, so it has the top's count
plus four times the slice's.


10  Verification
================

A Python reference model and two Murphi models (the messages, and the tracker
and index pipeline) come before the tracker, index and context RTL. The
self-checking testbench is written from the interface specification by other
hands than the RTL. Its runs are listed below, and the findings of the
design review name them.

==================  ============================================================================
Run                 Content
==================  ============================================================================
test=workload       Throughput phase (``host_requests_per_cycle``), then the worst-load phase
                    whose window gives power
test=slice_rate     One-slice traffic against TRACKER_ENTRIES/200
test=latency        Index-hit latency
test=snapshot       Snapshot semantics, same-line ordering, request meeting a release
test=index          Same-set updates, update during a fill, evictions, write-backs, two
                    evictions into one bucket, re-access of an evicted line
test=limits         Empty free list, full bucket, epoch wrap scrub
test=open_traffic   Snapshot open and close under traffic, APB against host
test=reset_core     Core reset alone in mid-traffic
test=reset_apb      APB reset alone in mid-traffic
test=reset_both     Both resets, from random DRAM contents and at each cycle of a crossing
test=mbist          MBIST under traffic, passing and with an injected macro fault
test=stress         Both pairs returning in one cycle, host_rsp_ready low past the staging,
                    DRAM port stalled 400 cycles under a write burst to one slice
==================  ============================================================================

The project's own scripts cover the scan shift through every chain, the
four-state reset check, flat timing across the hierarchy, the SLVT share, the
hold-buffer area, the shift clock spacing, the chain lengths, the floorplan
rules and the shift IR.
