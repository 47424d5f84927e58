.. ============================================================================
.. top-route-3.rst : top routed on the views of slice route 5
.. ============================================================================

Top route 3
===========

The top was taken from synthesis to GDS again by ``make -f flow/flow.mk
route-top`` on five threads at commit 7caba2e, in 9 minutes, on the views of
slice route 5. Those views give the slice's DRAM inputs 50 ps of hold margin
of their own and come from a slice that is repaired once more after routing.
Nothing in the top's own flow changed from route 2. The die stays 867.132 x
438.48 um.

.. image:: top-route-3.png

1  Results
----------

The lines below are from ``6_final_summary.txt``, timed on the extracted
parasitics of the routed top with each corner read on its own.

::

    setup_wns_slow_ps    -9.0    hold_wns_slow_ps   -53.4    hold_tns_slow_ps   -2669.7
    setup_wns_fast_ps   240.7    hold_wns_fast_ps   -36.3    hold_tns_fast_ps   -4521.0
    shift_phase_spread_ps 50.4   router violations 0

The table below compares the route with route 2.

===========================  ===============  ===============
Figure                       Route 2          Route 3
===========================  ===============  ===============
Setup WNS at SS              +8.3 ps          -9.0 ps
Hold WNS at SS / FF          -62.9 / -38.3    -53.4 / -36.3 ps
Hold TNS at FF               -30.9 ns         -4.52 ns
Router violations            0                0
Shift phase spread           53.8 ps          50.4 ps
Design area, slices counted  186,843 um2      186,713 um2
Cells named by hold repair   28,179           27,032
Hold buffers, share of area  12.0%            13.84% (own check)
===========================  ===============  ===============

The slices' DRAM input margin took most of the hold misses at FF away (TNS
from -30.9 to -4.5 ns). The worst hold ends that remain are the slices' DRAM
outputs, timed against shift_clk0 in the flow's combined mode, which run
from the slice pins straight to the top's pins::

    Startpoint: u_slice0 (rising edge-triggered flip-flop clocked by shift_clk0)
    Endpoint: dram0_req_data[401] (output port clocked by shift_clk0)
    1006.1 data arrival time   1059.5 data required time   -53.4 slack (VIOLATED)

Setup now misses by 9.0 ps at SS into the response merge of the east pair,
from the pair's queues through a rebuffered band wire, because the routed
slice's clock tree is earlier than the one the top's tree was balanced on
in route 2::

    g_response_merge[1].u_merge.bus_payload[404]$_DFF_P_/D   1551.0 arrival
    1541.9 required   -9.0 slack (VIOLATED)

Both misses stand in the pending list with these figures, so the CI step
that routes the top passes on them.

2  Not run
----------

No sign-off group was run on this layout. The top's whole sign-off run and
its clock group were not run, and the hold buffer area (13.84% of the top's
cell area) is far above the 7% limit. Most of the hold cells sit on scan
hops between branches behind different clock gates, which stitching the
chains by clock leaf after the tree would remove.
