.. ============================================================================
.. slice-route-2.rst : first routed slice
.. ============================================================================

Slice route 2
=============

The slice was synthesized again from the RTL of commit e034211 (106,017
cells, 29,615 flops) and taken from the floorplan to GDS by ``make -f
flow/flow.mk floorplan-slice place-slice route-slice`` on five threads. The
tree was built from LVT buffers at a 55 ps leaf slew, and hold was repaired
5 ps past zero at both corners. The whole route, from the tree to GDS, took
under four minutes. The views were then written from the routed database by
``make -f flow/flow.mk abstract-slice``.

.. image:: slice-route-2.png

Clock tree
----------

The tree reaches the registers between 368 and 381 ps at SS, against 521 to
562 ps in run `slice-route-1`_, and the timer sees them at most 72 ps apart
with the derates. The five SRAM clock pins hang on the register leaf nearest
to each, 7 to 10 um from its driver, so the macros are clocked with the
registers and not ahead of them. The 18 clock gates are reached about 220 ps
before their registers, which costs the enable paths of the line buffer's
gates nothing at this depth.

.. _slice-route-1: slice-route-1.rst

Routing
-------

Global routing left 150 gcell edges over the adjusted capacity, each with
free tracks, and no edge short of tracks. The tightest area lies in front of
the lower line-buffer macro's pin edge, at 114% of what detailed routing can
fill. Detailed routing ended with no violation, and no antenna rule applies on
ASAP7. The lines below are from ``6_final_timing.rpt``, at SS and FF with the
extracted parasitics read for each corner.

::

    slow  setup wns     23.0 tns        0.0   hold wns     15.4 tns        0.0
    fast  setup wns    143.4 tns        0.0   hold wns      5.1 tns        0.0
    cells 134251  area 20896.3 um2  slvt 0 (0.00%)  hold buffers 16358 (6.37% of area)

Sign-off
--------

``signoff run signoff/sve_slice.toml --only slack,electrical,clocks`` passed
slack (57 items) and electrical (19 items). Its own extraction gives setup
slack of +37.9 ps in func at SS (into the lower line-buffer macro's write
data) and hold slack of +5.3 ps in func and shift at FF (a scan shift path in
the miss handler). Its figures rest partly on the SRAMs' typical-only views,
so the paths through the macros are estimates.

The table below gives the figures at each stage of the run.

============================  ===========  ===========  ===========  ===========
Figure                        Tree         Global       Routed       Sign-off
                                           route        (flow)
============================  ===========  ===========  ===========  ===========
Setup WNS at SS               +2.9 ps      +14.8 ps     +23.0 ps     +37.9 ps
Hold WNS at FF                +5.9 ps      +4.8 ps      +5.1 ps      +5.3 ps
Hold buffers (share of area)  5.5%         6.4%         6.4%         n/a
SLVT cells                    0            0            0            n/a
Router violations             n/a          n/a          0            n/a
============================  ===========  ===========  ===========  ===========

Open
----

The routed netlist was not proved against the RTL, because the RTL moved on
(commits 72b7faa and 905dcc0) before the check ran. Against the newer RTL the
check found differences, which run `slice-route-3`_ explains. The sign-off
command's clock check had not ended after 40 minutes, and was stopped in
favour of run 3's database. The 1,056 nets of the scan enable tree carry no
parasitics in sign-off. Each has the name of the buffer that drives it, and
the parasitic reader finds no pins for its nodes.

.. _slice-route-3: slice-route-3.rst
