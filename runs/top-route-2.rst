.. ============================================================================
.. top-route-2.rst : top routed on the views of the committed slice flow
.. ============================================================================

Top route 2
===========

The top was taken from synthesis to GDS again by ``make -f flow/flow.mk
route-top`` on five threads, at commit 3bf2e30, once the slice's own flow
from the clock tree to GDS had landed and written its views from the routed
slice. The slice is now 207.792 x 203.04 um, and its core clock insertion
delay is 372 ps at SS and 227 ps at FF. The die follows it to 867.132 x
438.48 um, with the slices at a pitch of 219.456 um. The run took 13 minutes,
most of it in detailed routing, which had to work harder on the slices' pin
edges than in route 1.

.. image:: top-route-2.png

1  Results
----------

Nothing in the top's flow changed from route 1. The figures below are from
``6_final_summary.txt``, timed on parasitics extracted from the routed layout
and read once for each corner.

::

    setup_wns_slow_ps     8.3     hold_wns_slow_ps    -62.9    hold_tns_slow_ps    -6719.6
    setup_wns_fast_ps   226.6     hold_wns_fast_ps    -38.3    hold_tns_fast_ps   -30914.1
    shift_phase_spread_ps 53.8    router violations 0

The table below compares the two routes.

===========================  ===============  ===============
Figure                       Route 1          Route 2
===========================  ===============  ===============
Slice insertion delay, SS    399 ps           372 ps
Setup WNS at SS              +7.9 ps          +8.3 ps
Hold WNS at SS / FF          -17.3 / -29.0    -62.9 / -38.3 ps
Ends missing hold at FF      2,010            1,896
Router violations            0                0
Shift phase spread           35.8 ps          53.8 ps
Design area, slices counted  184,282 um2      186,843 um2
Hold cells (share of area)   29,499 (12.6%)   28,179 (12.0%)
===========================  ===============  ===============

Again every end that misses hold is a DRAM port of a slice, about 1,580 of
them inputs into the slices and about 310 outputs, which miss only in the
flow's combined mode and not in the sign-off modes. With the new views the inputs miss by more at SS, so the
slice's DRAM inputs need about 65 ps of hold margin of their own. The CI step
on a clean clone of this commit gave the same figures, and proved the routed
netlist equal to the RTL with scan held off.

2  Sign-off
-----------

``signoff run signoff/sve_top.toml --only slack,electrical,clocks`` on this
layout gives the lines below.

::

    FAIL  slack        54 of 57 items passed
          fail hold/func/SS: -0.00626 ns, dram3_rsp_data[239] to u_slice3/dram_rsp_data[239]; 10 of 45787 endpoints miss
          fail hold/func/TT: -0.03082 ns; 928 of 45787 endpoints miss
          fail hold/func/FF: -0.046579 ns, dram3_rsp_data[171] to u_slice3/dram_rsp_data[171]; 1472 of 45787 endpoints miss
    FAIL  electrical   9 of 19 items passed
          fail slew/func/SS: 254 pins over; worst u_context.full_region[13]$_DFF_P_/SE 0.8185 ns (at most 0.32)
          fail port_buffers: 4437 ports meet logic with no buffer or pad between: core_rst_n, dram0_req_addr[0] ...

Setup is met in every mode and corner, and shift and capture meet hold, so
every timing miss is a DRAM input's hold in func. Two kinds of slew miss
remain. The slices' outputs toward the band are driven too weakly from
inside the slice (``u_slice3/rsp_data[304]``, 0.55 ns at TT). The scan enable
tree is built and fixed at the first placement, and in the band the flops of
one leaf later spread over up to 330 um (``scan_enable_tree_0_108_net``, 19
loads from x = 294 to 622 um), which no repair may touch. The reset input
``core_rst_n`` lost its port buffer in the repair after the tree. The clocks
group had not finished when this record was written.

A trial from this tree freed the scan enable tree's nets for repair at global
route and put a buffer back at ``core_rst_n``. Hold at FF then ended at
-21.2 ps with -1.0 ns in all (from -30.9 ns), but setup at SS fell to
-17.7 ps at ``u_host_egress.g_pair[1].u_queue.read_slot[2]``, so the trial
was not kept. It is the next step, with that setup path mended.

3  Not checked
--------------

Power, IR drop, DRC and LVS were not run on this layout, and the top was not
timed flat with the slice here.
