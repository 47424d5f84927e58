.. ============================================================================
.. top-route-11.rst : repaired top and slice, slice grid, later slice clocks
.. ============================================================================

Top route 11
============

This run takes the repaired top (``shift_clk_out`` behind ``test_mode``
muxes, the APB bridge's own core reset synchronizer) from synthesis to GDS on
slice route 8's views, with three layout changes:

- M7 straps every 5.4 um over each slice, a VDD and VSS pair astride its
  centre line, joined to M8 (top route 10 tried 2.7 um).
- Supply pins on M9 alone. The floorplan check had read only the first shape
  of each supply pin, and the grid builder had also made 2,354 pin shapes on
  M1, M2, M6 and M8 where straps and rails meet the die edge, on earlier
  runs too. The check now reads every shape, and a hook after the grid
  removes those below the bump layer.
- The slices' registers are aimed 100 ps after the top's mean clock arrival
  as the placed tree gives it, in place of 40 ps.

.. image:: top-route-11.png

1  Slice clocks
---------------

The first build, at commit d67850e with the 40 ps aim, missed setup at SS by
34.3 ps (``setup_tns_slow_ps -4140.5``). Both directions of the DRAM ports
failed::

    u_slice1/dram_rsp_data[429] (sve_slice) 1021.0 1055.3  -34.3 (VIOLATED)
    dram2_req_data[130] (output)         1100.5 1125.6  -25.1 (VIOLATED)

Slice route 8 mends its fast-corner hold on the DRAM responses with up to 13
buffers, about 470 ps at SS, so the setup arc of ``dram_rsp_data`` in its
slow view rose from 17 ps to 120 ps. On the outputs the top's hold repair put
four delay cells (about 250 ps at SS) behind each ``dram2_req_data`` pin.
Both follow the slices' registers standing early against the top's mean:
the placed tree aimed them 40 ps late, and routing then delayed the top's
tree by 59 ps more than the slice pins, so at SS they stood 77 ps early
against the late mean that the input budgets count from. With the 100 ps
aim the DRAM inputs and outputs meet setup.

2  Results
----------

From ``6_final_summary.txt`` of the build at commit 13cf7c4::

    setup_wns_slow_ps      1.3    hold_wns_slow_ps    23.3
    setup_wns_fast_ps    204.0    hold_wns_fast_ps    -5.5    hold_tns_fast_ps  -10.3
    shift_phase_spread_ps 43.7    design_area_um2  185460.0

The router left no violation. Global routing ended with 1,253 tracks over the
adjusted capacity on 1,153 gcell edges, all with free tracks, as on earlier
top runs. The worst setup paths are ``dram3_req_valid`` out of ``u_slice3``
and ``dram_req_ready`` into ``u_slice1``, both +1.3 ps. Hold at FF misses at
two ``dram_req_ready`` pins, by 5.5 ps into ``u_slice3`` and 4.9 ps into
``u_slice0``. Their setup keeps 14.7 ps and 23.6 ps, so one small delay cell
each would mend them, but the repair after routing adds none there (it keeps
20 ps of setup in hand). The miss stands in ``signoff/pending``.

The router's grid analysis on this layout, with each slice at slice sign-off
5's 85.7 mW over the worst-load window and the top's instances at top
sign-off 3's power, reads::

    Percentage drop  : 1.11 %    (VDD, at u_slice3)
    Percentage drop  : 1.36 %    (VSS, at u_slice0)

against the top's 1.44%. This is an estimate: the top's own power is not
yet that of the new window, and no sign-off group has run on this layout.
The table below compares the run with top route 8.

==========================  ===============  ===============
Figure                      Top route 8      Top route 11
==========================  ===============  ===============
Setup at SS, flow           +0.8 ps          +1.3 ps
Hold at FF, flow            +6.5 ps          -5.5 ps
Shift phase spread          51.3 ps          43.7 ps
Drop VDD / VSS, estimate    1.80% / 1.96%    1.11% / 1.36%
(slices at 80.7 / 85.7 mW)
Design area                 185,496 um2      185,460 um2
==========================  ===============  ===============

3  What is open
---------------

The two hold misses need an ECO on the routed database. No sign-off group
was run on this layout. The top's whole run needs the slice's whole run on
its final GDS first, and slice sign-off 5 fails on slack and slew, so both
levels take another layout first.
