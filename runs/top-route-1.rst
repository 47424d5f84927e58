.. ============================================================================
.. top-route-1.rst : first routing of the top to GDS
.. ============================================================================

Top route 1
===========

The top was taken from synthesis to GDS by ``make -f flow/flow.mk route-top``
on five threads, with the constraints and flow of commit a3851c2. The four
slices were read from the views of the slice's first routed layout, whose core
clock insertion delay is 399 ps at SS and 243 ps at FF, and its GDS was merged
into the top's. The run took six minutes from synthesis to GDS.

.. image:: top-route-1.png

1  Clock tree
-------------

The core clock enters at the south end of the notch edge and roots the slices
and the top's own registers. Its mode mux was placed by the placer at the
centre of its registers, 262 um from the port, and is now moved next to the
port before the tree is built, which took the tree's latency at SS from about
820 ps to about 510 ps on the placement views of the slice. The tree builder
balances each slice's clock pin against the top's registers by the insertion
delay in the slice view, so the slice pins are reached about 440 ps before the
top's registers at SS. The SRAMs are taken off the tree before it is built and
joined to the nearest register leaf of their own clock afterwards.

The shift clock phases are matched where they enter the slices, because
the four slices are copies of one layout. After the tree, delay cells are
put in front of the earlier phases' pins until every phase lies within
20 ps of the latest. The latencies after routing are listed below.

=======  ============================  ===============
Phase    Latency at the slice pin      Against phase 0
=======  ============================  ===============
0        690.5 ps                      0
1        713.2 ps                      +22.7 ps
2        710.7 ps                      +20.2 ps
3        726.4 ps                      +35.9 ps
=======  ============================  ===============

The spread of 35.8 ps uses a quarter of the 150 ps window, against the
100 ps that the plan gives the trunks.

2  Causes of the first failures
-------------------------------

The first global routes stopped because no pin of the SRAMs or the slices
had an access point. The SRAM pins lie on the M4 pitch from the macro's
lower edge, so the macros are now placed on a 2.16 um grid in y, where the
rows and the M4 tracks meet. The slice pins on M3 and M5 lie on the top's
tracks only where the slice's x is a multiple of 0.432 um, so the slices
now stand at a pitch of 218.16 um, and the channels between them are
11.664 um instead of 11.988 um.

The first detailed route left 2,621 violations, all at the host pins on the
notch edge, which were 0.032 um wide and off the tracks. Each host pin now
lies on a track of its layer at the layer's width, with the pins of each
layer spread evenly along the edge. The detailed route then ended with no
violation.

With the routed slice views, the floorplan's timing repair put a buffer on
a DRAM port net, whose pin must lie straight on the slice pin. The DRAM nets
are now marked untouchable before the floorplan.

The flow's combined mode timed ``scan_in`` into the APB chain as a crossing
from the core clock, at -188 ps. The scan pins' setup in func is now false
at the APB clock too. Once the tree split the phase-0 net, ``shift_clk0``
reached only slice 0 and ``shift_clk_out`` lost its master. ``shift_clk0`` is
now also defined at the shift input of each clock mux, and ``shift_clk_out``
is generated from the test clock.

3  Results
----------

The figures below are from ``5_route_summary.txt``, which is timed on
parasitics extracted from the routed layout, read once for each corner.

::

    setup_wns_slow_ps     7.9     hold_wns_slow_ps    -17.3    hold_tns_slow_ps    -302.9
    setup_wns_fast_ps   218.9     hold_wns_fast_ps    -29.0    hold_tns_fast_ps  -22211.5
    router violations 0

The table below compares the route with placement 3.

===========================  ===============  ===============
Figure                       Placement 3      Route 1
===========================  ===============  ===============
Setup WNS at SS              0 ps (ideal)     +7.9 ps
Hold WNS at SS / FF          not judged       -17.3 / -29.0 ps
Router violations            n/a              0
Overflow at global route     n/a              0
Design area, slices counted  181,575 um2      184,282 um2
Hold cells (share of area)   0                29,499 (12.6%)
===========================  ===============  ===============

Every path that misses hold runs from a DRAM input port into its slice,
with no cell of the top's own between them: 1,500 ends at
``dram*_rsp_data``, ``dram*_rsp_tag`` and ``dram*_rsp_valid`` at FF. The data
changes at the top registers' mean clock arrival with no delay, while the
slice registers are clocked through about 400 ps of the slice's own tree, and
the derates on the two trees, which share only the port's first buffers,
cost more than the slice's hold time leaves. In the flow's combined mode the
DRAM outputs miss too, on their shift budgets. Moving the slices earlier
against the top (a lead of 50 ps, tried in the tree step) mends the inputs
but makes the outputs miss by 104 ps, so the window is too short at the top
alone. A trial with rows under the slices, where port buffers and hold cells
could stand, congested the slices' south pins and was not kept. The slice's
DRAM inputs need hold margin of their own, through its minimum budgets.

Hold repair adds 29,499 delay cells, 12.6% of the top's cell area, against
the 7% that the specification allows. About nine in ten of those found after
the tree end at a scan input, where chains stitched by location hop between
branches of the tree behind different clock gates.

4  Sign-off
-----------

``signoff run signoff/sve_top.toml --only slack,electrical,clocks`` on this
layout gives the lines below.

::

    FAIL  slack        54 of 57 items passed
          fail hold/func/SS: -0.009297 ns, dram3_rsp_data[300] to u_slice3/dram_rsp_data[300]; 2 of 45787 endpoints miss
          fail hold/func/TT: -0.021253 ns; 339 of 45787 endpoints miss
          fail hold/func/FF: -0.029992 ns, dram0_rsp_data[43] to u_slice0/dram_rsp_data[43]; 1501 of 45787 endpoints miss
    FAIL  electrical   9 of 19 items passed
          fail slew/func/SS: 2747 pins over; worst load_slew42215/A 0.7636 ns (at most 0.32), u_slice0/rsp_data[376]
          fail port_buffers: 4436 ports meet logic with no buffer or pad between: dram0_req_addr[0] ...

The clocks group had not finished after 80 minutes, in its audit of the
func and shift modes at SS, and was stopped, so the tree is not judged here.
Setup is met in every mode and corner, by 9.6 ps at SS in func. Shift and
capture meet setup and hold. The slew misses start at the slices' output
pins toward the band, whose drivers inside the slice are too weak for the
34 um to the first cell of the top across the plain channel. The ports
without a buffer are the DRAM ports, which the floorplan feeds straight into
the slices.

5  Not checked
--------------

Power, IR drop, DRC and LVS were not run on this layout, and the top was not
timed flat with the slice here.
