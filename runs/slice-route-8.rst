.. ============================================================================
.. slice-route-8.rst : repaired slice RTL, four rounds of routed repair
.. ============================================================================

Slice route 8
=============

The slice RTL changed for three faults found at the ports: a bucket write
issued in the cycle of a full-bucket drop left its victim in the buffer for
ever, lookups of one bucket starved its write-backs and locked the slice up,
and the first logged write after a command waited for a segment before its
old-line read (interface specification, sections 5.2 to 5.4). This run takes
the slice from synthesis to GDS and its views with ``make layout-sve_slice``
at commit 870d665, then again from global routing at commit 84985df.

.. image:: slice-route-8.png

1  Results
----------

Synthesis gives 108,388 cells (30,119 flops), 2,198 more than slice route 7's
netlist, and no SLVT cell. From the first build's ``6_final_timing.rpt``::

    slow  setup wns      1.6 tns        0.0   hold wns     21.9 tns        0.0
    fast  setup wns    169.6 tns        0.0   hold wns    -11.9 tns      -14.1

The repair on the extracted wires stopped after its two rounds with one DRAM
response input short of hold at the fast corner::

    [INFO RCX-0911] Round 2 kept: setup slack 1.625, total 0.000, hold slack -11.911, pins at or over limits 41.
    [INFO RCX-0970] The rounds end short of the target (hold, limits), since all were made. -rounds gives more.

The path is ``dram_rsp_data[228]`` into ``u_dram_arbiter.response_data[228]``,
whose clock arrives 63 ps after the mean that the port budget counts from,
against an input that may change 50 ps before it (plan, section 7.1). The
repair now runs up to four rounds. From global routing again::

    slow  setup wns      1.6 tns        0.0   hold wns     21.9 tns        0.0
    fast  setup wns    169.6 tns        0.0   hold wns      0.1 tns        0.0
    cells 135877  area 21345.4 um2  slvt 34 (0.03%)  hold buffers 9820 (3.83% of area)

The router left no violation, and the clock pin slew at TT is 47.48 ps at
most (``make -f flow/flow.mk clock-slew-slice``, none of 30,142 pins over
60 ps). The table below compares the run with slice route 7.

==========================  ===============  ===============
Figure                      Slice route 7    Slice route 8
==========================  ===============  ===============
Synthesized cells           106,190          108,388
Setup at SS, flow           +3.3 ps          +1.6 ps
Hold at FF, flow            +5.1 ps          +0.1 ps
Hold buffers                4.22% of area    3.83% of area
Worst clock pin slew, TT    35.20 ps         47.48 ps
Design area                 27,460 um2       27,757 um2
==========================  ===============  ===============

2  What is open
---------------

Setup and hold keep under 2 ps each in the flow's report, against about
1 ps between the flow's extraction and sign-off's on slice route 7. The
slice's whole sign-off run on this layout is recorded in slice sign-off 5.
