.. ============================================================================
.. top-route-9.rst : test_mode muxes behind the divider, one divider leaf
.. ============================================================================

Top route 9
===========

The top RTL changed for two faults: ``shift_clk_out`` was the divider's
phase 0 with no gate, so it kept its power-up or last state while
``test_clk`` was idle in func mode, and the APB bridge took the core reset's
asynchronous assertion as data (interface specification, sections 2.5, 10
and 11.2). Each divider phase now leaves the divider through an
``sve_clock_mux`` that ``test_mode`` holds low, and the bridge takes
``core_rst_n`` through a two-stage synchronizer. This trial takes the new
top from synthesis to GDS on slice route 7's views, in a build folder of its
own, at commit 6cfb53b, to see the flow through the new clock structure
before the slice's own repairs were laid out.

.. image:: top-route-9.png

1  What failed
--------------

The first build stopped in the clock tree step::

    Shift phases: latency 574.0 / 1214.5 / 589.3 / 1266.3 ps at the slice pins, spread 692.3 ps
    Error: cts.tcl, 90 shift_clk2 is still early after 40 delay cells

Phases 1 and 3 came about 640 ps late. The clock path of ``shift_clk1``
showed the cause: the test clock reached the divider's second flop through
34 buffers and its first flop through 4. The tree builder balances a clock
across a divider only where it recognizes the divider's output as a clock,
which phase 0 is, because it also reaches the top's own clock muxes. Phase
1 now reaches only its ``test_mode`` mux, so the builder balanced the second
flop against the trees behind phase 0 instead (``Clock net "test_clk" has 7
sinks``, 9 on top route 8).

2  Fix and result
-----------------

After the tree the two divider flops are moved onto the shallower leaf and
the buffers left without a load are removed (``join_divider_clocks`` in
``flow/top/shift_phases.tcl``, commit 1497373), and the ``test_mode`` muxes
stand in the divider's fence::

    Divider clock: both flops on clknet_leaf_0_test_clk, 30 buffers removed
    Shift phases: latency 574.0 / 489.2 / 589.2 / 541.1 ps at the slice pins, spread 100.1 ps
    Shift phases: latency 574.0 / 585.0 / 589.2 / 588.8 ps at the slice pins, spread 15.2 ps
    Shift phases: 6 delay cells of BUFx4_ASAP7_75t_L added

The build then reached GDS with no router violation. From
``make -f flow/flow.mk check-route-top``::

    pass     hold slack at fast 0.1 ps
    pass     hold slack at slow 20.6 ps
    pass     setup slack at fast 225.1 ps
    pass     setup slack at slow 5.4 ps

The routed phase spread is 82.3 ps at the slice pins (51.3 ps on top route
8), within the 150 ps allowed. No sign-off group was run on this trial,
since its slices are the old ones.
