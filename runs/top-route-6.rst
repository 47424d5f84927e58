.. ============================================================================
.. top-route-6.rst : strip off the die edge, an M5 pair beside the notch
.. ============================================================================

Top route 6
===========

Top route 5 left two places of the grid short: the buffer strip's lowest
rail, which lay on the die's edge with no via to the grid (the top's VSS
dropped 3.18% there in shift, 2.31% at full rate), and the rails beside the
notch, which ran up to 10.8 um past their last M5 strap (2.03% at full
rate). This run takes the top from its floorplan to GDS with the flow of
commit 5542eb3, on the same top netlist and slice route 6 views (build B),
in a build folder of its own:

- The strip starts one row above the die's edge, so the rail on the edge
  carries no cell.
- One more M5 pair stands 2.5 um inside the notch's west edge.

M5 straps every 5.4 um over the whole die were tried first. Global routing
then overflowed in the strip (1,120 nets had to cross the edge under
``u_slice0`` on 825 tracks, GRT-0116), since the strip's DRAM nets need the
M5 tracks, and that run was not kept.

.. image:: top-route-6.png

1  Results
----------

From the run's ``6_final_summary.txt``::

    setup_wns_slow_ps    -39.9    hold_wns_slow_ps     6.7    setup_tns_slow_ps -13721.4
    setup_wns_fast_ps    185.8    hold_wns_fast_ps     0.1    router violations     0
    shift_phase_spread_ps 29.8    design_area_um2  185842.7

Sign-off by groups (``signoff run signoff/sve_top.toml --only
ir,slack,electrical``, in an output folder of its own)::

    fail drop/VDD: 1.8487 % (at most 1.8), 11.6 mV at u_host_egress.u_staging_low.u_macro (343.001, 364.752)
    fail drop/VSS: 2.2763 % (at most 1.8), 14.3 mV at u_host_egress.u_staging_high.u_macro (343.001, 416.208)
    fail setup/func/SS: -0.043382 ns (at least 0), dram0_req_ready to u_slice0/dram_req_ready; 35 of 45276 endpoints miss, by 0.4838 ns in all
    fail hold/func/FF: -0.005961 ns (at least 0), host_rsp_ready to u_host_egress.u_staging_high.u_macro/addr_in[4]; 7 of 45787 endpoints miss
    FAIL  electrical   19 of 20 items passed: only the pending row of the scan enable slew is left, with nothing under it

The project's shift IR check (``make check-shift-ir`` on this build and
slice route 6) passes every rule::

    rail   slice %    top %    sum %  x1.25 %
    VDD      0.055    0.520    0.575    0.718
    VSS      0.046    0.623    0.669    0.836

The other own checks (``make own-checks`` on the same two builds)::

    pass  scan shift, reset state, shift phases (2.475 to 2.529 ns), partitions, shift IR
    FAIL  func slow: setup met flat (-0.034 ns); every hold met flat (+0.003 ns at FF in func)
    FAIL  top: hold buffers 12.04% of cell area, under 7%      (overall 5.76%)

2  Open
-------

IR at full rate. The worst points are back at the staging SRAMs, 0.05 and
0.48 points over the 1.8% share: each SRAM's 5.5 mW comes in through the
core grid's M7 straps, 10.8 um apart, and the M8 pairs every 10 um.

Setup and hold. The misses are the four ``dram_req_ready`` inputs into the
slices, whose setup arc at the slice pin is 103 ps, and the paths from
``host_rsp_ready`` into the staging SRAMs, which also miss hold at FF. The
staging SRAMs' clock pins hang on a register leaf whose driver stands
127.5 um away (78.0 um on top route 5), so their clock comes late, and the
hold repair's delay cells on ``host_rsp_ready`` cost setup at SS. Two
changes are next: the slice's own path from ``dram_req_ready`` (about 50 ps
at the slice), and a clock buffer of the SRAMs' own beside them, driven
from an earlier point of the tree. Between top route 5 and this run only
the grid and the rows changed, yet the tree put the top's registers at
726.6 ps (739.9 ps on route 5) and the port paths moved by tens of ps: the
slice clock balance is made on the tree step's estimate and is not redone
after routing.


Hold buffers. 12.04% of the top's cell area (10.12% on top route 5,
against 7%); the hold cells on ``host_rsp_ready`` and on the scan hops
between clock gates are most of them.
