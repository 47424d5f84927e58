.. ============================================================================
.. slice-route-7.rst : DRAM ready budget, SRAM clock buffers, 40 ps tree
.. ============================================================================

Slice route 7
=============

Top route 6 missed setup by 43.4 ps at sign-off on the four ``dram_req_ready``
inputs, whose setup arc at the slice pin was 103 ps, and slice sign-off 2 had
left the slice's clock pin slew at TT over its limit (67.92 ps against 60 ps
at 176 pins on slice route 5). This run takes the slice from synthesis to GDS
and its views at commit 9072c3b (``make layout-sve_slice``), with three
changes (the plan, sections 7.1 and 9):

- ``dram_req_ready`` is budgeted 500 ps in place of 430 ps, with no early
  margin. It loads the enables of about 1,200 output and skid registers of
  the DRAM port.
- Each SRAM's clock pin gets a buffer of its own beside the pin, of the
  nearest leaf driver's cell and fed from that driver's input, in place of a
  seat on the leaf itself.
- The tree is built for 40 ps in place of 55 ps. The tree builder reads its
  slew target at the fast corner.

.. image:: slice-route-7.png

1  Results
----------

From the run's ``6_final_timing.rpt``, after the repair on the extracted
wires::

    slow  setup wns      3.3 tns        0.0   hold wns     31.5 tns        0.0
    fast  setup wns    200.2 tns        0.0   hold wns      5.1 tns        0.0
    cells 133055  area 21049.0 um2  slvt 0 (0.00%)  hold buffers 10194 (4.22% of area)

From ``make -f flow/flow.mk clock-slew-slice``, the clock pin slews at TT on
the flow's extracted wires::

    clock pin slew at TT: worst 35.20 ps at u_log_writer.region_epoch[88]$_SDFFE_PP0P_/CLK, 0 of 30076 pins over 60 ps

The router left no violation. Inside the slice, ``dram_req_ready`` meets
its new budget by 2.75 ps at SS (OpenSTA on the final netlist and SPEF).

2  Trials
---------

The trials below were built from one placement in folders of their own, at
four threads, and read in the same way. The slice sign-off slack of trial C
was taken with ``signoff run --only slack``.

=====  ============================================  ==========  ============  ==============
Trial  Tree and budget                               Setup (ps)  Hold FF (ps)  Worst TT slew
=====  ============================================  ==========  ============  ==============
A      55 ps, SRAMs on their leaves                  +5.6        +0.4          95.44 ps (207 pins over)
B      55 ps, sink clusters of 24 within 50 um       +0.4        +5.1          92.20 ps (110 pins over)
45     45 ps, SRAMs on their leaves                  -61.5       +4.2          61.85 ps (8 pins over)
C      40 ps, SRAMs on their leaves                  -22.2       +0.4          61.07 ps (2 pins over)
D      40 ps, SRAM buffers, no early margin          +1.1        +0.2          40.73 ps (0 pins over)
=====  ============================================  ==========  ============  ==============

Each slow leaf was one on which an SRAM's clock pin hung: in trial C the
leaf that drove ``u_line_buffer.u_high.u_macro/clk`` also clocked nine
registers around it, the slowest of them the skid register closest to the
SRAM. Sink clusters gave leaves of
BUFx4 and slower edges. The 45 ps tree moved the launch and capture clocks
of the line buffer's free count 52 ps apart. In trial C sign-off missed
setup by 29.3 ps on ``dram_req_ready`` into ``skid_address[23]``, through
two hold cells that the 50 ps early margin had put on the shared enable
path::

    fail setup/func/SS: -0.029273 ns (at least 0), dram_req_ready to u_dram_arbiter.skid_address[23]$_DFFE_PP_/D; 94 of 60998 endpoints miss

The early margin of ``dram_req_ready`` is therefore left to the top's feed
(the other DRAM inputs keep theirs).

3  Not judged here
------------------

The whole sign-off run on this layout is recorded in `slice-signoff-3`_.

.. _slice-signoff-3: slice-signoff-3.rst
