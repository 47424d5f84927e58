.. ============================================================================
.. top-place-1.rst : first placement of the top
.. ============================================================================

Top placement 1
===============

The top (44,000 synthesized cells, 20,040 scan flops, three macros) was
placed by ``make -f flow/flow.mk floorplan-top place-top`` on five threads,
with the four slices as blocks read from the views of slice placement 1. The
bounding box is 860.22 x 434.16 um (373,473 um2), the notch 472.7 x 172.8 um
in the north-east, the band 46.3 um tall, and the channels 11.988 um. The
slices are larger than planned, so the die is too; the top's own region
(106,816 um2) is 12.8% filled by its synthesized cells and macros, and its
size is set by the slices and the band.

.. image:: top-place-1.png

Cause
-----

Few core_clk ends fail, and most of them hang on the core reset. The
synchronized reset runs from ``u_core_reset_sync`` to each slice's ``rst_n``,
through the slice's own reset synchronizer, which asserts asynchronously,
and through the gates that close the slice's DRAM port, out to
``dram*_req_valid`` and ``dram*_rsp_ready``. Timed as one core_clk cycle
against the port's 400 ps budget, that path holds about 600 ps inside the
slice's view before any wire. The other ends are the scan ports, which the
constraints now time in func with 100 ps, against a route from the west edge
to slice 3 of about 700 um. Lines from ``3_6_place_repair_timing_timing.rpt``:

::

    core_clk: wns -452.5 tns -17529.2 failing ends 151
    dram3_rsp_ready (output)              523.40  975.89 -452.49 (VIOLATED)
    u_slice3/rst_n (sve_slice)             -5.37  435.16 -440.53 (VIOLATED)
    failing ends by start: u_core_reset_sync.second_stage 58, u_slice3/scan_out 53, scan_in 34

The worst paths outside core_clk are between shift phases in the flow's
combined constraints (``scan_en`` to ``u_slice1/scan_en``, shift_clk0 to
shift_clk1, -2.85 ns), which is for the constraints to bound, not the layout.

Fix
---

As for the slice, placement ends with a timing repair with SLVT barred. The
reset and scan-port paths cannot be closed by placement: the reset's
assertion needs a bound of its own across the slice boundary, as the slice
gives its ``rst_n``, and the scan ports' func budget has to allow the route
across the die.

===========================  ============  ============
Figure at SS                 Placed        Repaired
===========================  ============  ============
core_clk WNS                 -480.2 ps     -452.5 ps
core_clk TNS                 -38.1 ns      -17.5 ns
Failing core_clk ends        253           151
Worst slack, every group     -2857 ps      -2846 ps
SLVT cells                   0             0
===========================  ============  ============

Checks
------

``flow/check_floorplan.py`` passes every rule but the chain length: 32 chains
are declared for the top's 20,040 scan flops, so the longest holds 645 flops.
``TOP_SCAN_CHAINS`` has to be at least 68, and 75 by the plan's rule. The
chains keep the core and APB clock roots apart, and both run on shift_clk0.

Not checked: the top's grid against sign-off (M8 and M9 have no resistance in
the platform), decap fill, hold and routing.
