.. ============================================================================
.. top-route-7.rst : LVT tree, SRAM clock buffers, strip blockages removed
.. ============================================================================

Top route 7
===========

Top route 6 missed setup by 43.4 ps and hold by 6.0 ps at sign-off, on the
slices' ``dram_req_ready`` inputs and on ``host_rsp_ready`` into the staging
SRAMs. Its hold buffers took 12.04% of the top's cell area, top sign-off 2 had
found 44 clock pins at 136.93 ps at TT, and ``shift_clk_out`` had no output
delay in func. This run takes the top from synthesis to GDS with the flow of
commit ba7f52c on slice route 7's views (`slice-route-7`_), with these changes
(the plan, sections 7.1, 8 and 9):

- The tree is built of the slice's LVT buffers (BUFx4, BUFx8, BUFx12f) for
  45 ps, and the slice clock and shift phase delay cells are LVT too.
- Each SRAM gets a clock buffer of its own beside its clock pin, of the
  nearest leaf driver's cell and fed from that driver's input.
- The delay cells (HB*xp67) are freed for the hold repairs only, after the
  tree and at global route. Setup and slew repair run with them barred.
- The M7 straps stand every 5.4 um over the SRAMs, joined to the M8 pairs.
- The soft blockages that the macro placement leaves in the strip under
  the end slices are removed once the DRAM port buffers stand there.
- ``shift_clk_out`` is held at 0 in func at its own branch of the tree, and
  keeps the scan pins' budget at the core clock there.

.. _slice-route-7: slice-route-7.rst

.. image:: top-route-7.png

1  Results
----------

The run was built three times: build A with the strip's blockages, build B
without them, and build C, this run's result, with the delay cells barred from
the global route's setup repair as well. From build C's
``6_final_summary.txt``::

    setup_wns_slow_ps      1.3    hold_wns_slow_ps    17.7    setup_tns_slow_ps    0.0
    setup_wns_fast_ps    208.8    hold_wns_fast_ps     5.5    router violations      0
    shift_phase_spread_ps 41.4    design_area_um2  185045.8

The tree put the top's registers at 616.2 ps (726.6 ps on top route 6). From
``make -f flow/flow.mk clock-slew-top`` and ``make check-cell-mix``::

    clock pin slew at TT: worst 51.78 ps at u_host_egress.g_side[46].u_side_gate.u_icg/CLK, 0 of 20145 pins over 60 ps
    pass  top: hold buffers 6.21% of cell area, under 7%
    pass  overall: hold buffers 4.49% of cell area, under 7%

Sign-off by groups (``signoff run signoff/sve_top.toml --only
slack,electrical``, in an output folder of its own)::

    fail setup/func/SS: -0.004741 ns (at least 0), g_request_stage[1].u_request_stage.data_out[321]$_DFF_P_/QN to u_slice3/req_data[321]; 1 of 45276 endpoints miss
    fail slew/func/SS: 2 pins over; worst hold38603/Y 0.3212 ns (at most 0.32), hold38693/Y 0.3209 ns (at most 0.32)
    figures: period_ns=0.952 setup_slack_ns=-0.004741 hold_slack_ns=0.006413

The same groups on build B (the same tree and placement, before the
global-route change) passed setup at +23.0 ps and missed hold by 1.0 ps at FF
on ``dram3_req_ready``. The table below compares the sign-off figures with top
route 6.

==========================  ===================  ===================
Figure                      Route 6              Route 7
==========================  ===================  ===================
Setup slack at SS           -43.4 ps (35 ends)   -4.7 ps (1 end)
Hold slack                  -6.0 ps (7 ends)     +6.4 ps
Clock pin slew at TT        136.93 ps (route 4)  51.78 ps (flow)
Hold buffers, top           12.04%               6.21%
Static drop VDD / VSS       1.85% / 2.28%        1.92% / 2.15%
Top registers' clock        726.6 ps             616.2 ps
==========================  ===================  ===================

2  Causes and fixes
-------------------

Clock tree. With the slices on LVT buffers and the top on RVT ones, the
slices' registers stood about 40 ps ahead of the top's at SS but 5 ps behind
them at FF, so both ends of the ``dram_req_ready`` window closed at once. On a
trial with the RVT tree (slice trial D's views, the other changes in),
sign-off found the hold repair's delay cell in place of the
``dram1_req_ready`` port buffer (75.6 ps at SS), and setup missed by 14.7 ps.
On LVT buffers the trial's flow slack went from -0.5 ps and -6.4 ps (setup at
SS, hold at FF) to -0.3 ps and +2.2 ps.

Strip. The first build of this run (build A) overflowed in global routing
(GRT-0116, 366,128 tracks over), with 1,468 nets to cross the strip's edge
under ``u_slice3`` on 1,311 tracks. The legalizer had moved 2,067 strip cells
by more than 10 um, up to 121 um along the strip (HPWL +15%), although the
strip's rows were mostly empty. The macro placement leaves soft blockages of
no density in the strip under ``u_slice0`` and ``u_slice3``, which the
legalizer honours; with them removed (build B) it moved no cell more than 29.5
um and the HPWL did not change. A trial that placed the buffers over all seven
strip rows in turn, with the blockages kept, moved them as far.

Hold buffers. With the delay cells free for the whole repair, 8,393 port and
repair buffers (on a first trial of these changes) and then 1,664 slew and
setup buffers (on build B, 7.68%) took their place and counted as hold cells.
Barring them at global route altogether gave 10.50%, since the hold repair
then used larger buffers.

3  Open
-------

IR. Sign-off (``--only ir``) measured::

    fail drop/VDD: 1.9171 % (at most 1.8), 12.1 mV at u_host_egress.u_staging_low.u_macro (342.137, 364.752)
    fail drop/VSS: 2.1511 % (at most 1.8), 13.6 mV at u_host_egress.u_staging_high.u_macro (342.137, 416.208)

The cells between the staging SRAMs and the notch drop 12.1 mV on VSS as well,
so the drop is that of the whole corner beside the notch, which has no grid,
rather than of the SRAMs' own straps. The denser M7 straps took the VSS drop
from 2.28% to 2.15% and left VDD at 1.85% to 1.92%.

Setup and slew. The last setup miss is one north input of ``u_slice3``, which
the flow's report meets by 1.3 ps, and the two slew misses are hold delay
cells 1 ps over the limit, which the flow's extraction puts under it. They are
left for a scripted change on the routed database.

Not run on this layout: the clocks, constrained, sdc and exceptions groups of
the command, and the whole run of the top.
