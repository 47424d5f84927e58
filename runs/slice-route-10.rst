.. ============================================================================
.. slice-route-10.rst : scan enable tree by distance, input hold ECO
.. ============================================================================

Slice route 10
==============

Slice route 9 missed the slew limit at 11 inputs of the scan enable tree's
second level (0.368 ns against 0.32 ns). Its tree was split by count alone
above the leaves, so the two nets of its third level each crossed half the
slice to 17 second-level buffers. This run takes the slice from floorplan to
GDS and its views with the levels above the leaves split by distance too
(``SCAN_ENABLE_UPPER_SPAN`` of 60 um), so that no kept net of the tree
crosses the level, and the root net reaches the top buffers of the tree
through the slew repair. Builds B to E differ from build A only from
detailed routing on.

.. image:: slice-route-10.png

1  Build A
----------

The enable tree has 1,093 buffers in three levels. From
``6_final_timing.rpt``::

    slow  setup wns     13.0 tns        0.0   hold wns     12.2 tns        0.0
    fast  setup wns    150.6 tns        0.0   hold wns      3.6 tns        0.0
    cells 134119  area 21177.8 um2  slvt 314 (0.23%)  hold buffers 8462 (3.51% of area)

The router left no violation. Sign-off by groups (``signoff run
signoff/sve_slice.toml --only slack,electrical``, in an output folder of its
own) passes every slew and capacitance item, the worst slew now being a
scan input at 0.300 ns, and misses hold at five DRAM inputs::

    slew/func/SS pass 0 pins over; worst u_line_buffer.g_write_line[8].data[306]$_DFF_P_/SI 0.2998 ns (at most 0.32)
    fail hold/func/FF: -0.002118 ns (at least 0), dram_rsp_data[310] to u_dram_arbiter.response_data[310]$_DFF_P_/D;
         5 of 61130 endpoints miss, by 0.005286 ns in all

Setup at SS is +19.3 ps there. The flow read those paths at +3.6 ps or more.
The input budgets count from the register whose clock arrives nearest the
mean, as the constraints' ``at_mean_arrival`` picks it. Sign-off times one
corner at a time and picks it at FF (a register at 193.9 ps), while the flow
picks it over both corners, so the two place the same input delay several ps
apart at FF.

2  Build B
----------

Build B gave the repair after routing a hold margin of 5 ps. It added 7 hold
buffers, and the flow read hold at +5.0 ps at FF. Sign-off still read
-1.7 ps at the same five DRAM inputs, which the flow had read above the
margin. The margin was taken out again.

3  Builds C to E
----------------

Build C adds a stage after the repair (``flow/slice/hold_eco.tcl``): every
register behind an input with under 10 ps of hold at FF on the extracted
wires gets a ``BUFx2_ASAP7_75t_R`` in front of its data pin, unless that pin
has less than 40 ps of setup at SS, and the stage then places, routes and
checks the wires again. It placed 58 buffers and left two enable registers
of the DRAM request for their setup. Sign-off's slack group then missed hold
at one scan input in func mode::

    fail hold/func/FF: -0.00072 ns (at least 0), scan_in[11] to u_line_buffer.store_register[378]$_DFF_P_/SI;
         1 of 61130 endpoints miss, by 0.00072 ns in all

The flow had read that path at +10.3 ps, so sign-off reads the scan inputs
about 11 ps worse, against about 6 ps at the DRAM inputs. Build D raised the
margin to 15 ps for every input. It placed 329 buffers, most of them in the
corner of the DRAM port, where the incremental global route left an overflow
of 19,017 and detailed routing stopped after six rounds with 27,368
violations. Build E keeps 10 ps for every input and takes 15 ps behind the
scan inputs, which adds four buffers to build C's. It routes with no
violation, and its layout is the slice of this commit::

    slow  setup wns     13.0 tns        0.0   hold wns     11.9 tns        0.0
    fast  setup wns    150.6 tns        0.0   hold wns      3.9 tns        0.0
    cells 134181  area 21182.3 um2  slvt 314 (0.23%)  hold buffers 8462 (3.51% of area)

The builds are compared below, with the flow's figures at the end of its
final report and sign-off's slack group where it ran.

=========  ============  ===========  ============  ============  ============
Build      Flow setup    Flow hold    Sign-off      Sign-off      ECO buffers
           (SS, ps)      (FF, ps)     setup (ps)    hold (ps)
=========  ============  ===========  ============  ============  ============
A          13.0          3.6          19.3          -2.1          0
B          12.9          5.0          20.5          -1.7          0
C          13.0          3.9          19.3          -0.7          58
D          not routed    n/a          n/a           n/a           329
E          13.0          3.9          19.3          1.4           62
=========  ============  ===========  ============  ============  ============

Build E is judged by slice sign-off 6, the whole run, which ends SIGNOFF PASS
(`slice-signoff-6`_).

.. _slice-signoff-6: slice-signoff-6.rst
