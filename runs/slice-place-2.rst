.. ============================================================================
.. slice-place-2.rst : second placement of the slice
.. ============================================================================

Slice placement 2
=================

The slice was synthesized again and taken through floorplan, placement and
its views from a clean checkout of commit a241976, with the constraints and
flow settings of commit de1813c, by ``make synth-slice`` and ``make -f
flow/flow.mk floorplan-slice place-slice abstract-slice`` on five threads
(synthesis on four). The RTL is the one with 110 slice chains and the
shortened response path of the miss handler. Synthesis gave 106,424 cells
with 29,447 flops (the two of the reset synchronizer stay off the chains)
and five macros. The outline came out at 206.496 x 203.04 um, with
the synthesized cells and macros at 62.3% of the core less the pin-escape
keep-outs.

.. image:: slice-place-2.png

Timing
------

Before the repair, the worst paths start at the ``dram_req_ready`` port
(400 ps input budget) and end at the enables of the 512 data bits of the
DRAM request register, and at the pipeline's ``pass_seven`` stage. They are
buffering paths of four gates, not the 20 to 29 gate paths of placement 1,
which the miss-handler change removed. The repair at placement, with SLVT
barred, closed all of them. The lines below are from
``3_place_timing.rpt`` and ``3_6_place_repair_timing_timing.rpt``.

::

    placed:   core_clk: wns -82.4 tns -4611.7 failing ends 121
              u_dram_arbiter.dram_req_data[114] <- dram_req_ready  -82.4  buf 352.2 wire 97.0 gates 4
              failing ends by start: dram_req_ready 90, u_pipeline.pass_seven 23
    repaired: core_clk: wns 0.0 tns 0.0 failing ends 0

The table below compares the figures at SS with placement 1, both after the
repair at placement with SLVT barred.

===========================  ==================  ==================
Figure at SS                 Placement 1         Placement 2
===========================  ==================  ==================
Cells after synthesis        105,600             106,424
Scan flops                   29,288              29,445
Outline                      206.064 x 200.88    206.496 x 203.04
core_clk WNS, placed         -364.6 ps           -82.4 ps
core_clk TNS, placed         -171.3 ns           -4.61 ns
core_clk WNS, repaired       -65.6 ps            0 ps
core_clk TNS, repaired       -1.38 ns            0
Failing ends, repaired       162                 0
Hold WNS (ideal clocks)      0 ps                0 ps
SLVT cells                   0                   0
Design area                  25,755 um2 (64%)    25,680 um2 (63%)
Chains, flops per chain      56, up to 523       110, 267 to 268
===========================  ==================  ==================

Checks
------

``flow/check_floorplan.py`` passes every rule on the repaired placement:
utilization 64.8% of the free core, macro keep-outs clear, the index macros
apart and facing, pins on their edges, routing and supply layers, and 110
chains of at most 268 flops, each on one shift clock, with ``scan_en``
buffered as a tree of fanout 32 at most.

The views were written in three sessions, one for each corner, and now
include ``sve_slice_typical.lib`` beside the slow and fast views.

``signoff run signoff/sve_slice.toml --early`` on the placed DEF
(``3_place.def``) gives SIGNOFF PARTIAL in about nine minutes:

::

    PASS  placement    2 of 2 items passed (taps on all 117,775 cells)
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          30 of 30 items passed
    figures: timed_endpoints=1.8305e+05 exceptions=11 excepted_endpoints=4 max_delays_ns=0.476

Not checked: hold with a built clock tree, the fast corner, routability and
IR drop, which come with the clock tree and routing. The lock check needs the
project's shared lock beside the checkout, which the clean worktree did not
have. CI runs it.
