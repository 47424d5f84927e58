.. ============================================================================
.. top-route-8.rst : routed repair margins, M8 and M9 mesh
.. ============================================================================

Top route 8
===========

Top route 7 missed setup by 4.7 ps at one north input of ``u_slice3`` and the
slew limit by 1.2 ps at two hold delay cells at sign-off, although the flow's
own report met both, and the corner beside the notch dropped 1.92% (VDD) and
2.15% (VSS) against the top's 1.8% share. This run takes the top from
floorplan to GDS with the flow of commit 4de62e8 on slice route 7's views,
with two changes (the plan, section 8):

- The repair after detailed routing aims at 20 ps of setup slack and keeps
  slew 10% under the limit (``ROUTED_SETUP_MARGIN``, ``ROUTED_SLEW_MARGIN``
  in the top's settings).
- M8 and M9 are meshes of 1.4 um straps, VDD and VSS in turn every 2.5 um,
  and each bump feeds every strap of its own net under its 16 um pad.

.. image:: top-route-8.png

1  Results
----------

The run was built three times: build A with the repair margins on the grid
of top route 7, build B with M9 straps every 10 um as well, and build C, this
run's result, with the mesh. Builds in two work trees gave the same DEF. From
build C's ``6_final_summary.txt``::

    setup_wns_slow_ps      0.8    hold_wns_slow_ps    28.0    setup_tns_slow_ps    0.0
    setup_wns_fast_ps    210.6    hold_wns_fast_ps     6.5    router violations      0
    shift_phase_spread_ps 51.3    design_area_um2  185496.3

Sign-off by groups, each in an output folder of its own (``signoff run
signoff/sve_top.toml --only slack,electrical`` and ``--only ir``), on build C::

    figures: period_ns=0.952 setup_slack_ns=0.02548 hold_slack_ns=0.007274
    slew/func/SS 0 pins over; worst hold27477/A 0.234 ns (at most 0.32)
    pass drop/VDD: 0.93206 % (at most 1.8), 5.87 mV at u_host_egress.u_staging_low.u_macro (342.137, 364.752)
    pass drop/VSS: 1.174 % (at most 1.8), 7.4 mV at u_host_egress.u_staging_high.u_macro (342.137, 416.208)

Each group fails only on its pending row, under which nothing fails any
more. The table below compares the builds with top route 7.

==========================  ================  ===============  ===============  ===============
Figure                      Route 7           Build A          Build B          Build C
==========================  ================  ===============  ===============  ===============
Setup at SS, flow           +1.3 ps           +18.9 ps         +19.8 ps         +0.8 ps
Setup at SS, sign-off       -4.7 ps           +15.9 ps         not run          +25.5 ps
Hold, sign-off              +6.4 ps           +6.6 ps          not run          +7.3 ps
Worst slew, sign-off        0.3212 ns         under 0.32 ns    not run          0.234 ns
Static drop VDD / VSS       1.92% / 2.15%     not run          1.60% / 1.86%    0.93% / 1.17%
Design area                 185,046 um2       185,035 um2      185,036 um2      185,496 um2
==========================  ================  ===============  ===============  ===============

The flow's worst setup path on build C is ``u_slice2`` into the
``dram2_rsp_ready`` output, 0.8 ps by the flow's report. It holds no wire to
repair (the slice's output, one port buffer), and its slack follows the
slices' clock arrival against the top's mean, which the tree of build C sets
20 ps closer than build A's. Sign-off reads it at more than +25.5 ps.

2  Causes and fixes
-------------------

Extraction. The flow's timer, given sign-off's SPEF of top route 7, read the
``u_slice3/req_data[321]`` path at -5.2 ps, against +14.6 ps on the flow's
own extraction: the arrival grew from 1.2487 ns to 1.2713 ns over the
path's eight buffers and their long wires, whose coupling capacitance
sign-off's extraction reads higher (15.0 fF against 12.6 fF on the first
net). Over all nets above 2 fF its capacitance is about 7% lower, and the
via resistances agree (17.2 ohm a cut on V1 to V3 in both), so the gap is
one of long nets. The repair on the extracted wires now keeps 20 ps of
setup and 10% of each slew limit in hand. On build A it took the routed top
from 1,327 failing endpoints to +18.9 ps in one round, and on build C no
slew at sign-off comes within 27% of its limit.

Drop. The staging SRAMs draw 8.45 mW each at 1.25 times the worst load, half
of the top's 33.3 mW, in the corner that the notch and the north edge bound.
Their current reaches them over M8 and M9, whose sheet resistance in
sign-off is 0.4 ohm a square, as much as M7's. With 1.6 um straps every 10
um on M8 and every 50 um on M9, the cells between the SRAMs and the notch
dropped 10 to 12 mV. M9 straps every 10 um (build B) brought VDD within the
limit and VSS to 1.86%. The mesh cuts the sheet resistance of each net on
M8 and M9 by a further 43%, and a bump now feeds the two (VSS) or three
(VDD) straps of its net that its pad covers, in place of one. The straps
keep to the kit's 2 um width limit and its 1 um spacing between wide shapes.

3  Own checks and what is open
------------------------------

The project's own checks (``make own-checks``) on slice route 7 under build
C all pass, flat timing among them::

    pass  func slow: setup met flat (0.015 ns)
    pass  func fast: hold met flat (0.005 ns)
    pass  top: hold buffers 5.70% of cell area, under 7%
    pass  slow: u_slice3 to u_slice0 2.447 ns apart (2.50 +- 0.150)
    pass  VSS: slice and top together 0.481% at 1.25 times the shift load, under 3.0%

The legal-placement check of the command still stops inside it on build C,
with the same error as on top route 7 (880 and 837), although the command is
now at version 1.6d. The clocks, constrained, sdc and exceptions groups were
started on build C, but their audits took about 90 minutes for each mode
and had not ended when the session closed, so they are not judged here. The
DRC and LVS groups and the whole run of the top were not run on this
layout.
