.. ============================================================================
.. slice-place-1.rst : first placement of the slice
.. ============================================================================

Slice placement 1
=================

The slice (105,600 synthesized cells, 29,288 flops, five macros) was taken
through floorplan and placement by ``make -f flow/flow.mk floorplan-slice
place-slice``, on five threads. The outline came out at 206.064 x 200.88 um,
with the synthesized cells (scan flops counted at their scan size) and the
macros at 62.9% of the core less the pin-escape keep-outs. The plan's 164 x
151 um estimate assumed 14,400 flops, half of what synthesis gave.

.. image:: slice-place-1.png

Cause
-----

The stock flow repairs setup only after the clock tree, so the placed slice
was first judged unrepaired. Its worst paths all start at two registers and
end in the line buffer and the DRAM arbiter. They are long in logic, not in
wire: the worst has 20 to 29 gates and 690 ps of cell delay, which no
placement can bring under the 952 ps period. The report lines below are from
``3_place_timing.rpt`` and the failing-path list.

::

    core_clk: wns -364.6 tns -171268.3 failing ends 3309
    u_index_miss.locked  <- u_index_miss.order_head[3]  -364.6  logic 686.9 buf 256.7 wire 261.8 gates 20
    u_line_buffer.image_available <- u_index_miss.order_head[3]  -194.5  logic 681.8 wire 88.3 gates 26
    failing ends by start: u_index_miss.order_head 2177, u_pipeline.pass_seven 925,
                           u_dram_arbiter.response_tag 151

A first repair at placement met timing, but only with 8,012 SLVT cells,
because neither the floorplan step nor the repair after placement sets the
barred cells. The team bars SLVT to hold the share under 25%.

Fix
---

Placement now ends with a timing repair on the legal placement
(``3_6_place_repair_timing``), and the barred cells are set ahead of the
floorplan step and of that repair (``flow/dont_use.tcl``). The slice's views
are written from this database.

===========================  ============  ============  ==============
Figure at SS                 Placed        Repaired      Repaired,
                                                         SLVT barred
===========================  ============  ============  ==============
core_clk WNS                 -364.6 ps     0 ps          -65.6 ps
core_clk TNS                 -171.3 ns     0             -1.38 ns
Failing core_clk ends        3,309         0             162
SLVT cells                   0             8,012         0
Design area (64% of core)    25,772 um2    n/a           25,755 um2
===========================  ============  ============  ==============

The 162 ends that still fail start at ``u_index_miss.order_head`` (94) and
``u_dram_arbiter.response_tag`` (68). The worst, into
``u_line_buffer.image_available``, has 698 ps of logic in 29 gates and 83 ps
of wire against a best of 45 ps, so it needs a pipeline stage in the RTL, not
a floorplan change.

Checks
------

``flow/check_floorplan.py`` passes every rule but the chain length: 56 chains
are declared for 29,288 scan flops, so the longest holds 523 flops against
300. ``SLICE_SCAN_CHAINS`` has to be at least 98, and 109 by the plan's rule
of flops over 270. ``signoff run --early`` on the placed DEF passed lock,
placement (taps on all 118,509 cells), exceptions and constrained. Its sdc
item failed on port entries that the sign-off configuration lacks (driver,
load and the scan ports' func budgets), not on the layout.

Not checked: hold, the fast corner, routability and IR drop, which come with
the clock tree and routing.
