=================================================
Dezful-SVE Integration Notes
=================================================

Dezful-SVE is the snapshot versioning engine of a CXL memory-expansion
controller, in ASAP7 at a 1.05 GHz core clock. It sits between the x16 CXL
controller and four DDR5 channel controllers. It takes 64-byte host requests
on one 512-bit request port, keeps one open snapshot for each of 16 host
regions, and issues line requests on four 512-bit DRAM ports, one for each
channel. It is delivered as one hard block, ``sve_top``, which contains four
copies of the hardened partition ``sve_slice`` (``u_slice0`` to
``u_slice3``). The behaviour at its ports and registers is given in the
interface specification, and its floorplan, clocking and budgets in the
plan.

The design has not passed sign-off. Both levels are routed to GDS, and the
top is built on the views of the routed slice. Open items are listed in
section 9.


1  Block summary
================

The main figures of the block are listed below.

==============================  ==========================================================
Item                            Value
==============================  ==========================================================
Top module                      ``sve_top``, with four ``sve_slice`` blocks inside
Technology                      ASAP7, one supply domain (VDD, VSS)
Target corner                   SS, 0.63 V, 100 C, 5% OCV, with hold also at FF
Core clock                      1.05 GHz (952 ps)
Bounding box                    865.404 x 440.64 um, less the controller's notch (section 8)
Synthesized cells               45,453 in the top, 107,069 in each slice, 473,729 in all
SRAM macros                     23 (3 in the top, 5 in each slice)
Routing layers                  Signals on M1 to M7, power on M8 and M9
Bumps                           VDD and VSS on a 50 um grid over the block, 117 in all
==============================  ==========================================================


2  Hand-off views
=================

The hand-off views, the make targets that build them and their state are
listed below. Every view is written under ``build/``, which is not part of
the repository.

=======================  ============  ==============================  ===================================================
View                     Level         Make target                     State
=======================  ============  ==============================  ===================================================
RTL                      both          none (``rtl/*.sv``)             Complete. Port lists in ``rtl/sve_top.sv`` and
                                                                       ``rtl/sve_slice.sv``, constants in
                                                                       ``rtl/sve_pkg.sv``
Synthesized netlist      slice, top    ``make synth-slice``,           Built, in ``build/synth/LEVEL/LEVEL.v``. Before
                                       ``make synth-top``              scan insertion and timing repair, so it is not
                                                                       the netlist to integrate
Final netlist            slice, top    ``route-slice``, ``route-top``  Built, ``6_final.v`` under
                         (layout)      (``flow/flow.mk``)              ``build/flow/LEVEL/results``, scan stitched,
                                                                       proved equal to the RTL with scan held off
SPEF                     slice, top    ``route-slice``, ``route-top``  Built from the routed layout, ``6_final.spef``
GDS                      slice, top    ``route-slice``, ``route-top``  Built, ``6_final.gds``; the top's holds the
                                                                       four slices merged
LEF                      slice         ``abstract-slice``              Built from the routed slice,
                                                                       ``build/flow/slice/abstract/sve_slice.lef``
Liberty, slow, typical   slice         ``abstract-slice``              Built from the routed slice, one file per corner,
and fast                                                               each written in a session of its own
LEF, Liberty             top           none                            Not built
SDC, by mode             slice, top    none (``constraints/*.sdc``)    Complete, one file per level for every mode
Sign-off configuration   slice, top    ``make signoff``                Written. Whole runs: the slice at SIGNOFF PASS,
                                                                       the top open on one fault of the command
=======================  ============  ==============================  ===================================================

``make route-top`` synthesizes the top and takes it from the floorplan to
GDS with the four slices read from the slice's views. The slice's own flow,
``make -f flow/flow.mk floorplan-slice place-slice route-slice
abstract-slice``, must have run first. ``make signoff`` rebuilds both levels
in that order and then runs the sign-off command on the slice, then on the
top, and the project's own checks. The slice is judged first because the
top's levels group asks for the slice's own run on the GDS that the top
merges, and the top's power takes each slice's power from that run.

Each SDC file holds every mode of its level. The mode is chosen by the Tcl
variable ``sdc_mode`` (or ``SIGNOFF_MODE``) before the file is read, as
``func``, ``shift`` or ``capture``. Without it the file gives the layout
flow's combined set, in which both clock sets are defined and logically
exclusive. No make target writes a separate file for each mode yet.


3  Ports and pin sides
======================

The port groups of ``sve_top``, their clocks and their pin edges are listed
below. Every port and its reset value is specified in the interface
specification, section 2.

==================================  ======================  ==================================================
Ports                               Clock                   Pin edge
==================================  ======================  ==================================================
``host_req_*``, ``host_rsp_*``      core_clk                Notch, west-facing, north of ``core_clk``
``core_clk``                        -                       Notch, west-facing, south end
``dram0_*`` to ``dram3_*``          core_clk                South, directly under slice 0 to slice 3
``apb_p*``, ``irq``                 apb_clk                 West, above the slices
``apb_clk``, ``apb_rst_n``,         -                       West, above the slices
``core_rst_n``
``test_clk``, ``test_mode``,        shift clocks            West, above the slices
``scan_en``, ``scan_in``,
``scan_out``, ``shift_clk_out``
==================================  ======================  ==================================================

The functional budgets of each port group are given in the plan,
section 7.1. The host ports are budgeted 330 ps each way, because the
controller is adjacent across the notch edge. The DRAM ports are budgeted
380 ps in and 400 ps out. The APB port is budgeted 4 ns each way.


4  Clocks
=========

The clocks that the chip supplies, and the one that the block returns, are
listed below.

===============  ===============  ===========================  ==============================================
Clock            Frequency        Source                       Use
===============  ===============  ===========================  ==============================================
core_clk         1.05 GHz         The CXL controller side      Every functional register, MBIST
apb_clk          100 MHz          The chip's APB fabric        APB side of the register bridge and ``irq``.
                                                               Asynchronous to core_clk
test_clk         400 MHz          The tester                   Divided into the four shift clocks. May run
                                                               in functional mode
shift_clk_out    100 MHz          Output of the block          Copy of shift_clk0 for the tester. Low while
                                                               ``test_mode`` is 0
===============  ===============  ===========================  ==============================================

The four shift clocks are made inside the block by a two-bit Johnson counter
on ``test_clk``, each with a 10 ns period and 2.5 ns after the one before. The top
and slice 0 shift on ``shift_clk0`` and slice k on ``shift_clk`` k. In
functional mode ``test_mode`` holds every shift clock and ``shift_clk_out``
low, whether ``test_clk`` runs or not, and timing assumes that it may run.
In shift and capture, timing assumes that ``core_clk`` and ``apb_clk`` are
held low.


5  Resets and initialization
============================

5.1  Resets
-----------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers inside the block. They are independent, and either
may be asserted alone, in mid-traffic, in any order (interface
specification, section 11). Their minimum lengths are listed below, counted
while the named clock runs.

==============  ===================  ======================================================
Reset           Minimum length       Held in test mode
==============  ===================  ======================================================
core_rst_n      40 core_clk cycles   High (inactive)
apb_rst_n       4 apb_clk cycles     High (inactive)
==============  ===================  ======================================================

While a reset is asserted, no port behind it accepts a transfer, because
its ready and valid outputs are forced low by the reset ahead of their
registers. The four slices are reset by the top from ``core_rst_n`` and
need no reset of their own.

5.2  Initialization
-------------------

After a core reset every snapshot is discarded and the host port stays
closed until software has initialized the engine. The APB port completes
transfers once both resets have been released. Software must run these
steps:

1. Write TABLE_SIZE (offset 0x010) with the log2 of the bucket table size
   per slice, 8 to 24, unless the default of 16 is wanted. The table takes
   2^TABLE_SIZE lines at ``32'h8000_0000`` in every channel.
2. Write CONTROL (offset 0x004) with bit 0 (INIT_START) set. TABLE_SIZE is
   locked from then until the next core reset.
3. Wait until STATUS.INIT_DONE (offset 0x008, bit 0) is 1. Initialization
   lasts at least 1,024 cycles, and about 2^TABLE_SIZE cycles at one bucket
   write per cycle. The host port then opens.
4. Set IRQ_ENABLE (offset 0x00C) as needed, and open each region that is to
   keep snapshots with COMMAND (offset 0x014, operation 1 in bits [9:8],
   region in bits [3:0]). A command is taken only after initialization, and
   only while STATUS.CMD_BUSY is 0. STATUS.CMD_DONE reports its end.

Until a region has been opened, its writes are plain writes and its
snapshot reads get an error response. The register map is given in the
interface specification, section 8.

MBIST is started with CONTROL bit 1 (MBIST_START). It drains the traffic,
keeps every port closed, runs on ``core_clk`` in functional mode and
reports in MBIST_RESULT and STATUS. It discards every snapshot, so software
must then repeat steps 2 to 4. TABLE_SIZE stays as it was.

5.3  Memory
-----------

Each DRAM channel must back three areas of line addresses (live lines, log
slots and the bucket table), given in the interface specification,
section 5.5. The channel controller must perform requests to one address
in the order of issue and answer every read within 1,024 cycles of its
request (interface specification, sections 6.1 and 6.4). Responses to reads
that the channel accepted before a core reset are taken and dropped during
initialization.


6  Test mode
============

6.1  Set-up
-----------

Scan is mux-D, with every chain on one of the four staggered shift clocks.
The tester sets the block up in this order:

1. With ``test_mode`` low, run ``test_clk`` for at least one rising edge, so
   that the divider takes its clear. Hold ``core_rst_n`` and ``apb_rst_n``
   high, and stop ``core_clk`` and ``apb_clk`` low.
2. With ``test_clk`` stopped, raise ``test_mode``, and set ``scan_en`` high
   for shift or low for capture.
3. Start ``test_clk`` at 400 MHz. ``shift_clk0``, and with it
   ``shift_clk_out``, rises at its first rising edge, and ``shift_clk`` k
   rises k ``test_clk`` periods later.

``test_mode`` and ``scan_en`` change only while every shift clock has been
stopped for at least one period (10 ns), which stopping ``test_clk``
gives. To leave test mode, stop ``test_clk`` and then lower ``test_mode``.

6.2  Chains
-----------

The scan vector carries the top's chains in its lowest bits and then the
chains of slices 0 to 3. ``scan_in`` and ``scan_out`` are 520 bits wide, and
their bits are listed below.

===========  =========  ======  ===========  ==========================
Bits         Level      Chains  Shift clock  Longest chain, balanced
===========  =========  ======  ===========  ==========================
0 to 79      top        80      shift_clk0   251 flops
80 to 189    slice 0    110     shift_clk0   268 flops
190 to 299   slice 1    110     shift_clk1   268 flops
300 to 409   slice 2    110     shift_clk2   268 flops
410 to 519   slice 3    110     shift_clk3   268 flops
===========  =========  ======  ===========  ==========================

No chain holds more than 300 flops. The chains are stitched by location
after placement, and have not yet been stitched at these counts, so their
order and exact lengths are not available (plan, section 9). No scan
description file is written yet.

6.3  Timing at the pins
-----------------------

Inputs change between 2.0 and 4.0 ns after the edge of their chain's shift
clock, and outputs must be strobed no earlier than 4.0 ns after it (plan,
section 7.2). The budgets count from the mean arrival of each shift clock at
the registers, not from the ``shift_clk_out`` pin. The tester sees the phase
on ``shift_clk_out`` and must add the offset between the two, and k x 2.5 ns
for ``shift_clk`` k. The offset is to be taken from the timing after the
clock tree is built, and is not yet measured.


7  Power
========

The block has one supply domain. The top's grid takes VDD and VSS from bumps
on a 50 um grid over the block, with centres at (25 + 50 i, 25 + 50 j) um.
VDD bumps are those where i + j is even and VSS bumps the others. No bump
stands over the notch, which leaves 117 bumps (59 VDD, 58 VSS). M8 and M9
are meshes of 1.4 um straps, VDD and VSS in turn every 2.5 um, with VDD
straps on the bump centres' 5 um grid. A 16 um bump pad therefore covers
three straps of its own net (VDD) or two (VSS). The top's grid pins are on
M9. Each slice brings its supply out as M6
straps to its edges, where the top's M7 straps meet them.

The requirement allows a static drop of 3% per rail at 1.25 times the worst
functional load, and again at 1.25 times a random-fill shift. The drops of
the two levels add, and the budget is shared between them as listed below.

=======  =================================  ======================
Level    Share at 1.25 x load               At 0.63 V
=======  =================================  ======================
slice    0.6%                               3.8 mV
top      1.8%, all four slices' current     11.3 mV
=======  =================================  ======================

The shares sum to 2.4%, which leaves 0.6% of the requirement unused. The
macro power at full rate is 22 mW in each slice and 13 mW in the top, and
0.2 mW per macro in shift. Over the worst-load window of the workload run
each slice draws 85.9 mW and the whole block 396.6 mW (slice sign-off 6, top
sign-off 4). The measured drops are listed below. The top's figure is that
of sign-off's IR group alone on top route 14, since the top's whole run has
judged only top route 13.

=========================  ===================  ===================  ==========================
Case                       Slice (VDD / VSS)    Top (VDD / VSS)      Both at 1.25 x the load
=========================  ===================  ===================  ==========================
Worst functional load      0.41% / 0.41%        1.21% / 1.31%        2.02% / 2.15%
Random-fill shift          0.043% / 0.060%      0.270% / 0.293%      0.392% / 0.441%
=========================  ===================  ===================  ==========================

The shift figures are estimates from a set activity (the project's shift IR
check).


8  Floorplan next to the controller
===================================

The block's outline is an L. Its bounding box is 865.404 x 440.64 um, with
its origin at the south-west corner. The CXL controller and its link
encryption fill the notch in the north-east corner, 475.74 x 174.96 um from
(389.664, 265.68) to (865.404, 440.64) um (top route 4). The block's layout covers the
whole bounding box and holds a placement blockage and routing obstructions
on M1 to M9 over the notch, so the notch is left entirely to the chip. No
L-shaped boundary is written yet.

The block's edges are listed below.

==================================  =================================  ==========================================
Edge                                Extent                             Pins
==================================  =================================  ==========================================
Notch, west-facing (x = 389.7 um)   y = 265.68 to 440.64 um            ``core_clk`` at the south end, then the
                                                                       host response and request ports in bit
                                                                       order, on M4 and M6 alternately
South (y = 0)                       Under each slice, x = 0, 219.024,  DRAM port k under slice k, on M3 and M5,
                                    438.048 and 657.072 um, each       each pin in line with the slice's own pin
                                    207.36 um wide                     and buffered in the strip between them
West (x = 0)                        y = 219.24 to 440.64 um            APB, interrupt, resets, test and scan
                                                                       ports, on M4 and M6
North, east, notch south-facing     -                                  No pins
==================================  =================================  ==========================================

The host pins face the controller across the notch edge, and the 330 ps host
budgets assume that the controller's registers are close to them. Each DRAM
channel controller connects below its slice. The four slices stand 4.32 um
above the south edge in one orientation, 11.664 um apart, with their request
pins on their north edges and their DRAM pins on their south edges. The
block uses every metal layer up to M9, so the chip routes nothing over it
outside the notch.


9  Status
=========

The design is not signed off, because the sign-off command's
legal-placement check stops inside the command at the top. Both levels are
routed to GDS with no router violation, and ``make signoff`` passes every
other group of both levels. The state of each stage is listed below.

==============================  ===========================================================================
Stage                           State
==============================  ===========================================================================
Protocol models                 Both run with no error (the models' datasheet, section 1.2)
Testbench                       Twelve runs, all passing on the RTL and on both levels' final netlists
Synthesis                       Both levels, RTL frozen at commit 905dcc0 apart from five repairs
                                (README, RTL freeze)
Layout                          Slice route 10 (build E) and top route 14, both with no router violation
Sign-off, slice                 Slice sign-off 7, the whole run on slice route 10 with the present
                                RTL and bench, ends SIGNOFF PASS (27 groups)
Sign-off, top                   Top sign-off 5, the whole run on top route 14, passes 28 groups
                                (drop 1.21% and 1.31% against 1.44%, setup +17.8 ps, hold +5.4 ps)
                                and ends SIGNOFF OPEN: the command's legal-placement check stops
                                inside the command, a ``tool:`` row
Own checks                      All eight pass on slice route 10 under top route 14, legal placement
                                among them, which stands in for the command's check
==============================  ===========================================================================

The open items are listed in ``signoff/pending``. The top's narrowest
margins are setup from ``dram1_req_ready`` into ``u_slice1`` (+17.8 ps at
SS) and hold at a scan input inside a request bus stage (+5.4 ps at FF). The
slice's view asks about 180 ps of hold at ``dram_req_ready`` at FF, because
that pin loads the enables of about 1,200 registers, so the path from the
top's port to the slice must keep a few ps of delay more than its own wires
give.
