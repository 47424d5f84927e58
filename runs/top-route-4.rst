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

The picture is of build A (section 2); CI's rebuild stops before the GDS.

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

The top was built twice on the same flow, as slice route 6 was: build A on
the views of slice route 6, build A, and build B from a clean clone at
commit 2f6d886 by CI's steps, on build B of the slice. Build B's outline is
865.404 x 440.64 um, because the slice resynthesized under its new DRAM
budgets came out 0.432 um narrower. The lines below are from build B's
``6_final_summary.txt``.

::

    setup_wns_slow_ps     -7.6    hold_wns_slow_ps    13.4    setup_tns_slow_ps   -13.9
    setup_wns_fast_ps    185.7    hold_wns_fast_ps     3.8    router violations   0
    shift_phase_spread_ps 35.4    design_area_um2  185580.2

The table below compares both builds with route 3.

===========================  ===============  ===============  ===============
Figure                       Route 3          Route 4, A       Route 4, B
===========================  ===============  ===============  ===============
Die                          867.132 x        867.132 x        865.404 x
                             438.48 um        440.64 um        440.64 um
Setup WNS at SS              -9.0 ps          -20.7 ps         -7.6 ps
Hold WNS at SS / FF          -53.4 / -36.3    +23.0 / +1.0     +13.4 / +3.8
Hold cells                   27,032           11,721           not counted
Hold cells on scan inputs    13,256           326              not counted
Hold buffers, share of area  13.84%           10.06%           9.49%
DRAM ports with a buffer     0 of 4,436       4,436            4,436
Channel to the top's region  12.15 um         11.88 um         11.88 um
Shift phase spread           50.4 ps          40.1 ps          35.4 ps
Router violations            0                0                0
Design area, slices counted  186,713 um2      185,849 um2      185,580 um2
===========================  ===============  ===============  ===============

The worst setup ends differ between the builds. In A they are the staging
SRAMs' enables from ``host_rsp_ready`` (-20.7 ps); in B the slices'
combinational ``dram_rsp_ready`` outputs (-7.6 ps), which the slice clock
lead of 40 ps leaves on the late side.

The own checks (``make own-checks``) were run on both builds. On build B
they pass scan shift, reset state, shift phase spacing (2.477 to 2.536 ns
at SS, 2.487 to 2.532 ns at FF) and partitions (11.88 um), and fail flat
timing, hold buffers and shift IR::

    FAIL  func slow: setup met flat (-0.011 ns)
    FAIL  shift fast: hold met flat (-0.014 ns)
    FAIL  capture fast: hold met flat (-0.014 ns)
    FAIL  top: hold buffers 9.49% of cell area, under 7%
    pass  overall: hold buffers 5.39% of cell area, under 7%
    FAIL  top VSS: 3.481% at the shift load, at most 1.8%

On build A shift IR passed (top 0.930% VDD and 1.475% VSS), flat timing
missed by 15 ps of setup and 6 ps of hold at FF in func, and the top's hold
buffers were 10.06%. The difference in the top's VSS drop between the two
builds, whose grids are drawn by the same script, is not explained yet.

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
