.. ============================================================================
.. slice-route-1.rst : first clock tree and global route of the slice
.. ============================================================================

Slice route 1
=============

The clock tree was built on the placement of run `slice-place-2`, by ``make
-f flow/flow.mk cts-slice grt-slice`` on five threads. The tree used RVT
buffers (x4, x8, x12f) at the platform's leaf slew, the SRAM clock pins were
held off the tree and joined to the nearest register leaf afterwards, and the
constraints were read again after the tree so that the port budgets count from
the mean register arrival. Hold was repaired 10 ps past zero at both corners.
The run stopped at global routing.

.. _slice-place-2: slice-place-2.rst

Cause
-----

The tree came out 12 levels deep, with the registers reached between 521 and
562 ps at SS. The 5% derate acts on every ps of that latency below the point
where two registers part, so the timer saw the registers up to 115 ps apart.
Paths that met with ideal clocks lost 40 to 90 ps, and the repair after the
tree left setup at -113 ps. The same spread broke hold on the scan chains,
whose shift paths run straight from Q to SI. Of the 11,500 ends that got hold
buffers, 9,373 were SI pins, and hold repair stopped at its buffer limit with
9.3% of the cell area in hold buffers. The lines below are from
``4_cts_timing.rpt``.

::

    slow  setup wns   -113.5 tns   -49273.5   hold wns     -1.5 tns       -1.5
    fast  setup wns    207.8 tns        0.0   hold wns     -4.6 tns      -13.0
    cells 145428  area 21766.7 um2  slvt 0 (0.00%)  hold buffers 24961 (9.26% of area)
    423.14         network latency u_dram_arbiter.queue[2][49]$_DFFE_PP_/CLK
            561.56 network latency u_line_buffer.u_low.u_macro/clk

Global routing then found no access to 1,714 SRAM pins. The floorplan
placed the macros on the row grid (0.27 um) only, while their pins lie on the
M4 track pitch (0.048 um) from the macro's lower edge, so most pins fell
between tracks.

Fix
---

The tree is now built from LVT buffers with a leaf slew of 55 ps at SS, which
stays under the 60 ps clock slew limit at the typical corner, and hold is
repaired 5 ps past zero. The macros stand on a 2.16 um grid in y, where the
row grid and the M4 tracks meet. Run `slice-route-2`_ shows the result.

.. _slice-route-2: slice-route-2.rst

The table below compares the two trees after the repair that follows them.
Run 2 is on the later netlist, which differs little in size.

===========================  ==================  ==================
Figure after the tree        Run 1               Run 2
===========================  ==================  ==================
Tree buffers                 RVT                 LVT
Register latency at SS       521 to 562 ps       368 to 381 ps
Registers apart (timer)      115 ps              72 ps
Setup WNS at SS              -113.5 ps           +2.9 ps
Setup TNS at SS              -49.3 ns            0
Hold WNS at FF               -4.6 ps             +5.9 ps
Hold buffers                 24,961 (9.3%)       14,288 (5.5%)
Global route                 no pin access       routed
===========================  ==================  ==================

Not checked: the run stopped before routing, so neither extracted timing nor
the sign-off command judged it, and its database was not kept for a picture.
