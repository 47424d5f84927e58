.. ============================================================================
.. slice-route-3.rst : slice routed on the RTL of commit 905dcc0
.. ============================================================================

Slice route 3
=============

The RTL changed after run `slice-route-2`_ (commit 72b7faa holds 32 write
completions in the slice egress instead of 8, and commit 905dcc0 ends array
reads past the last element). The slice was synthesized again (107,425
cells, 30,053 flops) and taken from the floorplan to GDS and its views with
the settings of run 2, by ``make -f flow/flow.mk floorplan-slice place-slice
route-slice abstract-slice`` on five threads, in about eight minutes.

.. _slice-route-2: slice-route-2.rst

.. image:: slice-route-3.png

Results
-------

The routed netlist is proved equal to this RTL by ``make -f flow/flow.mk
equiv-route-slice`` with ``scan_en`` held at 0, in about a minute. The same
check of run 2's netlist against this RTL had found differences, which these
two commits explain. The lines below are from ``6_final_timing.rpt``.

::

    slow  setup wns     13.5 tns        0.0   hold wns     11.6 tns        0.0
    fast  setup wns    156.0 tns        0.0   hold wns      4.5 tns        0.0
    cells 137307  area 21439.4 um2  slvt 0 (0.00%)  hold buffers 16419 (6.25% of area)

The table below compares the routed figures with run 2.

===========================  ==================  ==================
Figure                       Run 2               Run 3
===========================  ==================  ==================
Synthesized cells            106,017             107,425
Register latency at SS       368 to 381 ps       345 to 360 ps
Setup WNS at SS              +23.0 ps            +13.5 ps
Hold WNS at FF               +5.1 ps             +4.5 ps
Hold buffers                 6.4% of area        6.3% of area
Router violations            0                   0
Design area                  27,306 um2          27,851 um2
Equivalence with its RTL     not proved          proved
===========================  ==================  ==================

Global routing again left about 110 gcell edges over the adjusted capacity,
all with free tracks, and the tightest area again lies in front of a
line-buffer macro's pin edge.

Sign-off
--------

``signoff run signoff/sve_slice.toml --only slack,electrical,clocks`` passed
slack (57 items) and electrical (19 items). Its own extraction gives setup
slack of +38.0 ps in func at SS, on the DRAM request data register, and hold
slack of +3.1 ps in func and shift at FF, on a scan shift path into the line
buffer. A second run with ``--only routing,placement,macros,grid`` passed all
four groups: the router's own checker found no marker, with no open, short or
wire outside the die, and every tap, macro and supply pin is in order.

Not checked
-----------

The clock group of the same sign-off run had not ended after 100 minutes,
because it times each of the 2,484 ports twice, at about two ports a second,
and was stopped. Clock slew and the spread of the port registers around the
mean arrival are therefore not yet judged. Hold at FF stands 0.5 ps under the 5 ps that the repair aims for in the flow,
and 1.9 ps under it in sign-off, which leaves that much less for flat timing
at the top. The 1,056 nets of the scan enable tree carry no parasitics in
sign-off, because each net has the name of the buffer that drives it and the
parasitic reader finds no pins for its nodes. A repair on the extracted wires
reported 12 of their SE pins up to 2% over the slew limit, which sign-off
cannot see while the nets stay unannotated.
