.. ============================================================================
.. top-place-3.rst : third placement of the top, scan pins in func
.. ============================================================================

Top placement 3
===============

The top was synthesized again at commit 7484247 (44,829 cells, 20,048
flops, three macros) and placed by ``make -f flow/flow.mk floorplan-top
place-top`` on five threads. The slices were read from views of a slice
placement at the same commit, written by the slice's own targets into a
scratch build. The die is 861.948 x 434.16 um, as in placement 2.

1  Cause
--------

Every end that failed in placement 2 was a scan pin timed at the core clock
in func, on the route of up to 880 um between the west edge and slice 3.
In func ``scan_en`` is held at 0, so every scan flop loads its functional
input and no value on ``scan_in`` reaches a register. ``scan_out`` is read
only by the tester in shift. The pins keep their 100 ps budget, so their
hold check at the core clock stays, but their setup is now declared false
at the core clock, with the reason written above the two exceptions:

::

    set_false_path -setup -from [get_ports scan_in*] -to [get_clocks core_clk]
    set_false_path -setup -from [get_clocks core_clk] -to [get_ports scan_out*]

Shift and capture still time every scan pin on its shift clock, and the
flow's combined mode keeps those paths, because the exceptions name the
core clock.

A first run read the slice views then in ``build/flow/slice/abstract``,
which were written before the chain count rose to 110 and have 56 scan pins.
The constraints count each slice's chains from its pins, so the scan ports
of slices 1 to 3 were put on the wrong shift phases:

::

    u_slice3/scan_in[11]  start scan_in[421]  launch shift_clk2  capture shift_clk3  slack -2685.5 ps

That run is not counted. The views must be written again from the current
slice before the top is placed on them.

2  Results
----------

The lines below are from ``3_place_timing.rpt`` and
``3_6_place_repair_timing_timing.rpt``.

::

    placed    core_clk: wns -20.0 tns -75.7 failing ends 5
              u_context.request_region[15]$_DFFE_PP_/D  -20.01 (VIOLATED)
    repaired  wns max 0.0  tns max 0.0  core_clk: wns 0.0 tns 0.0 failing ends 0

The table below compares the figures at SS with placement 2, both after the
repair at placement with SLVT barred.

===========================  =================  =================
Figure at SS                 Placement 2        Placement 3
===========================  =================  =================
core_clk WNS, placed         -401.2 ps          -20.0 ps
core_clk WNS, repaired       -99.3 ps           0 ps
core_clk TNS, repaired       -5.48 ns           0 ns
Failing ends, repaired       166                0
Worst slack, every group     -99.3 ps           0 ps
Design area, slices counted  183,391 um2        181,575 um2
===========================  =================  =================

The floorplan check passes every rule on the repaired placement.

3  Not checked
--------------

Hold is not judged before the clock tree. The sign-off command's early run
was not repeated, because the configuration names the slice views in
``build/flow/slice/abstract``, which are stale. Its ``exceptions`` check
must still confirm that the two new exceptions match paths in func and are
no blanket.
