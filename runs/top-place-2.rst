.. ============================================================================
.. top-place-2.rst : second placement of the top
.. ============================================================================

Top placement 2
===============

The top was synthesized again and placed from a clean checkout of commit
a241976, with the constraints and flow settings of commit 265e64e, by ``make
synth-top`` and ``make -f flow/flow.mk floorplan-top place-top`` on five
threads (synthesis on four), with the four slices read from the views of
slice placement 2. Synthesis gave 44,865 cells with 20,048 flops, of which
20,040 are on the 80 chains, and three macros. The bounding box is 861.948 x
438.48 um (377,947 um2), the notch 474.012 x 174.96 um, the band 46.332 um
tall and the channels 11.988 um. The top's own region (107,809 um2) is filled
to 11.6% of its rows, and its size is still set by the slices and the band.

.. image:: top-place-2.png

Cause
-----

Two groups of failures of placement 1 came from the constraints, not the
layout. The core reset's assertion from ``u_core_reset_sync`` through each
slice's ``rst_n`` to ``dram*_req_valid`` and ``dram*_rsp_ready`` was timed as
one core_clk cycle against the 400 ps port budget. It is now bounded like
the slice's own ``rst_n``, by a set_max_delay of two core periods with
``-ignore_clock_latency`` and no hold check, from core_clk through
``u_slice*/rst_n`` to core_clk. In the flow's combined mode, ``scan_en`` was
timed from shift_clk0 to the next phase in 2.5 ns, against its 4 ns input
budget (``scan_en`` to ``u_slice1/scan_en``, -2.85 ns). The tester changes it
only with every shift clock stopped for a period, so its setup is now bounded
to 10 ns from the port, and its hold stays timed. The same mode also timed
the top's reset synchronizer on shift_clk0, ``core_rst_n`` and ``test_mode``
into ``rst_n`` and on to the DRAM ports' shift budgets, which test mode never
does, so those paths are dropped in the flow's mode alone. A first form of
the reset bound, from core_clk through ``rst_n`` to core_clk, matched no path
in the sign-off audit, so the bound now names the pins alone.

With those bounds the reset paths through ``rst_n`` hold 262 ps of slack
after the repair. The worst of them runs on from slice 3's gated
``seg_req_valid`` into the context logic, and arrives at 1,611 ps. Every end
that still fails is a scan pin timed in func. The lines below are
from ``3_6_place_repair_timing_timing.rpt`` and the failing-path list.

::

    core_clk: wns -99.3 tns -5484.8 failing ends 166
    scan_out[422] (output)               823.40  922.71  -99.31 (VIOLATED)
    scan_out[422] <- u_slice3/scan_out   launch 237.1 buf 423.7 wire 261.8 buffers 10 distance 877 um
    u_slice3/scan_in[40] (sve_slice)     742.15  808.62  -66.47 (VIOLATED)
    failing ends by start: u_slice3/scan_out 90, scan_in to u_slice3 61,
                           u_slice2/scan_out 14, scan_in to u_slice2 1

The scan pins carry nothing in func, but keep a 100 ps budget there, and the
route from the west edge to slice 3 is about 880 um. That leaves the slice
less than the 181 to 326 ps (scan_in setup) and 117 to 291 ps (scan_out
output) that its views give, because its chain ends lie where the
serpentine puts them, not at the pins. The route itself is buffered at 779
ps/mm against a best of 335. Either the slice's func scan budget must follow
the measured route (about 120 ps left inside the slice, with the chain ends
placed next to their pins), or the long scan routes must be buffered closer
to the best.

The table below compares the figures at SS with placement 1, both after the
repair at placement with SLVT barred.

===========================  =================  =======================
Figure at SS                 Placement 1        Placement 2
===========================  =================  =======================
Bounding box                 860.22 x 434.16    861.948 x 438.48
core_clk WNS, placed         -480.2 ps          -401.2 ps
core_clk TNS, placed         -38.1 ns           -54.7 ns
core_clk WNS, repaired       -452.5 ps          -99.3 ps
core_clk TNS, repaired       -17.5 ns           -5.48 ns
Failing ends, repaired       151                166
Worst slack, every group     -2846 ps           -99.3 ps
Hold WNS (ideal clocks)      0 ps               0 ps
SLVT cells                   0                  0
Design area, slices counted  180,860 um2 (48%)  183,391 um2 (49%)
Chains, flops per chain      32, up to 645      80, 252 to 253 (APB 62)
===========================  =================  =======================

More ends fail before the repair than in placement 1, because the 80 top and
440 slice scan pins now all cross the die in func.

Checks
------

``flow/check_floorplan.py`` passes every rule on the repaired placement: the
outline, keep-outs, notch and channels, slices in one orientation on the
south edge, pin sides, routing and supply layers, and 80 chains of at most
253 flops on shift_clk0, with ``scan_en`` buffered as a tree of fanout 39
at most.

The constraints were read by OpenSTA on the synthesized netlist in each mode
with the slice's slow view. No name matches nothing. The ends that it calls
unconstrained are the slice pins' checks against the clock that the mode
stops (shift_clk in func, core_clk in shift and capture), and in the flow's
mode the four ``u_slice*/test_mode`` pins and ``shift_clk_out``.

``signoff run signoff/sve_top.toml --early`` on the placed DEF
(``3_place.def``) fails at once, because the configuration names no typical
view of the slice, which the views now include:

::

    ERROR sdc          error run: a macro's lib has no entry for TT, typical or typical
    ERROR constrained  error run: a macro's lib has no entry for TT, typical or typical
    ERROR exceptions   error run: a macro's lib has no entry for TT, typical or typical
    PASS  placement    2 of 2 items passed (taps on all 69,454 cells)

The same run with ``typical = "build/flow/slice/abstract/sve_slice_typical.lib"``
added to the slice's ``lib`` and ``signoff/sve_top.bumps.toml`` included,
as the configuration now has them (commit a7b6937), gives SIGNOFF PARTIAL in
about eight minutes:

::

    PASS  exceptions   3 of 3 items passed
            note: not proved here, and so in need of the project's proof or assertion: the
            multicycle paths, or false paths inside one clock, at constraints/sve_top.sdc:286
    PASS  sdc          31 of 31 items passed
    PASS  constrained  26 of 26 items passed
            note: timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n
    figures: timed_endpoints=1.475e+05 exceptions=21 excepted_endpoints=318 max_delays_ns=12.856

Line 286 is the hold exception through ``rst_n``. It rests on what the path
carries: only the reset's asynchronous assertion changes the slice's gates
and registers, because a release at ``rst_n`` reaches only the slice's
synchronizer, whose output stays low for two more edges. That argument is
not yet written into the plan.

Not checked: hold with a built clock tree, the fast corner, routing, the
grid's drop (its sources are now written to ``signoff/sve_top.bumps.toml``)
and the lock, as for the slice.
