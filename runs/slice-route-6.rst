.. ============================================================================
.. slice-route-6.rst : port cells at the pins, scan by clock gate
.. ============================================================================

Slice route 6
=============

Slice route 5 left four faults for the top and for sign-off. The top saw
slews up to 0.56 ns at the slice's response outputs, because the output
register and its buffer stood up to 173 um from the pin (``rsp_data[304]``
was driven from y = 39.7 um to a pin at y = 203 um). The timing repair at
placement had folded the buffer of ``mbist_en`` into logic. Hold buffers
stood at 6.76% of the cell area, most of them on scan hops between gated
clock branches. The whole sign-off run measured a static drop of 0.78%
(VDD) and 0.86% (VSS) against the slice's share of 0.6% (`slice-signoff-2`_).

.. _slice-signoff-2: slice-signoff-2.rst

The slice was taken from the floorplan to GDS on the RTL of commit 905dcc0
by ``make -f flow/flow.mk floorplan-slice place-slice route-slice
abstract-slice`` with the flow of commit 4f8153c, and again from a clean
clone by CI's steps. The changes are listed
below (the plan, sections 5.7, 7.1, 8 and 9).

- Each port's register is fixed 2 um inside the edge next to its pin before
  the last global placement, and the port buffer goes 1 um inside, in front
  of the pin. Every port net is then kept out of later repairs.
- The DRAM budgets are 430 ps in and 450 ps out, 50 ps over the top's, for
  the top's new port buffer and its feed.
- Each scan chain runs through one clock gate's registers before the next,
  and the scan enable tree is built again after the last global placement
  with leaves of at most 32 pins within 20 um.
- The M5 straps are 2.7 um apart, half the M6 pitch.

.. image:: slice-route-6.png

1  Results
----------

The slice was built twice with the same flow. The first build (A) took the
synthesized netlist from before the DRAM budgets changed (107,425 cells).
The second (B) is the one that a clean clone rebuilds, as CI did at commit
2f6d886, with the slice synthesized again under the new budgets (107,069
cells). Its outline is 207.36 x 203.04 um. The lines below are from build
B's ``6_final_timing.rpt``, after the repair on the extracted wires.

::

    slow  setup wns      0.4 tns        0.0   hold wns     22.4 tns        0.0
    fast  setup wns    188.8 tns        0.0   hold wns      5.9 tns        0.0
    cells 135954  area 21275.2 um2  slvt 69 (0.05%)  hold buffers 12178 (4.75% of area)

The table below compares both builds with slice route 5.

===========================  ==================  ==================  ==================
Figure                       Route 5             Route 6, build A    Route 6, build B
===========================  ==================  ==================  ==================
Setup WNS at SS              +17.0 ps            +22.1 ps            +0.4 ps
Hold WNS at FF               +1.9 ps             +7.6 ps             +5.9 ps
Hold cells at the tree       13,981              7,699               8,382
Hold buffers                 6.76% of area       4.47% of area       4.75% of area
Cells after routing          137,580             136,535             135,954
Global route overflow        45 tracks           3,323 tracks        605 tracks
Router violations            0                   0                   0
Design area                  27,824 um2          27,880 um2          27,687 um2
===========================  ==================  ==================  ==================

Global routing ends with more overflow than before, on M3 and M5 along the
north and south edges, where the port registers and buffers now stand, and
the M5 straps take twice the tracks. Detailed routing clears it. Build A is
the one that top sign-off 1 judged, through the top route built on its
views.

2  Sign-off groups
------------------

``signoff run`` with ``--only slack,electrical`` on the routed slice before
the M5 straps were made denser (same placement rules) passed slack, with
setup slack of +42.1 ps and hold slack of +6.6 ps, and no longer fails the
port-buffer rule. It failed slew at 110 pins at SS, all scan enable pins of
the output registers on the north edge, whose leaf of the enable tree ran
across the whole slice::

    fail slew/func/SS: 110 pins over; worst u_egress.rsp_data[377]$_DFFE_PP_/SE 0.5811 ns (at most 0.32)
    scan_enable_tree_0_602_net loads 30 wire 298.055

The enable tree's leaves now split until they span at most 20 um, which
this run includes.
