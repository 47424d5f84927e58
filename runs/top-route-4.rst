.. ============================================================================
.. top-route-4.rst : DRAM port buffers, scan by clock gate, slice clocks
.. ============================================================================

Top route 4
===========

Top route 3 missed hold at its DRAM inputs (-36.3 ps at FF, -53.4 ps at SS),
failed the sign-off rule of a buffer at each port on all 4,436 DRAM ports,
and spent 13.84% of its cell area on hold buffers. Of its 27,032 hold cells,
22,161 sat on scan hops between flops behind different clock gates, whose
branches the tree balances only coarsely::

    leaf hops     3,777   hold cells     78
    branch hops   1,814   hold cells    367
    cross hops   14,369   hold cells 22,161

The top was taken from synthesis to GDS by ``make -f flow/flow.mk
route-top`` with the flow of commit e97d69f, on the views of slice route 6.
The changes are listed below (the plan, sections 5.2, 5.7, 7.1 and 9).

- A strip of 16 rows (4.32 um) under the slices holds a buffer for every
  DRAM port, straight above its pin, kept out of later repairs, and the DRAM
  inputs' hold cells. The die grows from 438.48 to 440.64 um in height, and
  the top's region starts on a row boundary 11.88 um above the slices.
- Each scan chain runs through one clock gate's registers before the next,
  and the scan enable tree is built again after the last global placement.
- Delay cells in front of each slice's ``core_clk`` pin bring the slices'
  registers to the top's mean arrival plus 40 ps.
- Setup and hold are repaired once more on the extracted wires.
- The flow leaves out the hold check from the shift phases to the DRAM
  outputs, which its combined corner session makes far worse than it is.

.. image:: top-route-4.png

1  Trials
---------

The first route with the port buffers, on the views of slice route 5, met
hold (+25.4 ps at SS, +7.3 ps at FF) but missed setup by 48.6 ps at the
four ``dram_req_ready`` inputs and by 27.1 ps at a DRAM output that carried
three hold cells. Slice route 6 then gave its DRAM budgets 50 ps for the
top's buffer and put its port registers at the pins.

On the views of slice route 6 the slices' registers were clocked 88 ps
before the top's mean arrival, so the DRAM inputs missed by 24 to 29 ps::

    dram1_rsp_data[444] (in)  arrival 1195.8   u_slice1 required 1171.9   slack -23.9
    clock network delay at the top 795.6, at u_slice1/core_clk 275.0 (+393 inside)

The delay cells at the slice clock pins were tried with a lead of 0 and of
80 ps over the estimated mean. With 0 the inputs missed by 33.2 ps, and with
80 ps the combinational DRAM outputs (``dram_rsp_ready``, ``dram_req_valid``)
by 21.8 ps. A lead of 40 ps met both (+0.5 ps), but with 14,896 hold cells,
of which about 4,700 chains ended at the DRAM output buffers. The corner by
corner report gave those outputs 270 ps or more of hold slack in shift, so
the flow no longer repairs them.

2  Results
----------

The lines below are from ``6_final_summary.txt``.

::

    setup_wns_slow_ps    -20.7    hold_wns_slow_ps    23.0    setup_tns_slow_ps   -73.2
    setup_wns_fast_ps    231.9    hold_wns_fast_ps     1.0    router violations   0
    shift_phase_spread_ps 40.1    design_area_um2  185848.6

The table below compares the route with route 3.

===========================  ===============  ===============
Figure                       Route 3          Route 4
===========================  ===============  ===============
Die                          867.132 x        867.132 x
                             438.48 um        440.64 um
Setup WNS at SS              -9.0 ps          -20.7 ps
Setup TNS at SS              -18.8 ps         -73.2 ps
Hold WNS at SS / FF          -53.4 / -36.3    +23.0 / +1.0 ps
Hold cells                   27,032           11,721
Hold cells on scan inputs    13,256           326
Hold buffers, share of area  13.84%           10.06%
DRAM ports with a buffer     0 of 4,436       4,436 of 4,436
Channel to the top's region  12.15 um         11.88 um
Shift phase spread           50.4 ps          40.1 ps
Router violations            0                0
Design area, slices counted  186,713 um2      185,849 um2
===========================  ===============  ===============

The own checks on this route and slice route 6 (``make own-checks``) pass
scan shift, reset state, shift phase spacing (2.458 to 2.531 ns at SS,
2.482 to 2.522 ns at FF), partitions and shift IR (top 0.930% VDD and
1.475% VSS at 1.25 times a random-fill shift), and fail flat timing and
hold buffers::

    FAIL  func slow: setup met flat (-0.015 ns)
    FAIL  func fast: hold met flat (-0.006 ns)
    FAIL  top: hold buffers 10.06% of cell area, under 7%
    pass  overall: hold buffers 5.22% of cell area, under 7%

3  Open
-------

Setup misses by 20.7 ps at SS from ``host_rsp_ready`` into the staging
SRAMs' enables. The SRAMs' clock pins hang on register leaves that arrive
about 150 ps after the top's mean at FF, so the hold repair puts up to 200
ps of delay cells on the same port path whose setup is tight at SS::

    host_rsp_ready (in) 1150.1  ...  hold56124 HB4xp67 +104.1  ...  u_staging_high.u_macro/ce_in 1747.3
    required 1646.8 (clk 1725.4, setup 50.0)

Hanging those clock pins on an earlier point of the tree would take the hold
delay off this path. The top's hold buffers (10.06%) stay over the 7% limit.
Of the 11,721 hold cells, 6,457 are inner links of chains. The chains end
at the data inputs of flops (1,369), at gates in front of flops (about
2,100, mostly the multiplexers of the response queues), at output port
buffers (780) and at the staging SRAMs' write data (498). The routed repair
stopped after one round, because a second gained too little. The whole
sign-off run of the top is recorded in `top-signoff-1`_.

.. _top-signoff-1: top-signoff-1.rst
