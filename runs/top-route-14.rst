.. ============================================================================
.. top-route-14.rst : top grid with M6 and M7 straps every 5.4 um
.. ============================================================================

Top route 14
============

Top sign-off 4 measured the top's static drop over the worst-load window at
1.58% on VDD and 1.51% on VSS, against the limit of 1.44%, with the worst
points in the host-edge logic beside the staging SRAMs and a second hot area
at the band's corner under the notch (`top-signoff-4`_). This run changes the
top's core grid alone. The slice (slice route 10, build E), the netlists and
every other setting are those of top route 13.

.. _top-signoff-4: top-signoff-4.rst

.. image:: top-route-14.png

1  Trial grids
--------------

Each trial grid was put on top route 13's routed database and analysed by
the router's grid analysis (``flow/top/ir_estimate.tcl``), with the
instance powers of top sign-off 4 and each slice at 85.86 mW. On the grid
of top route 13 it reads 1.59% and 1.54%, where sign-off read 1.58% and
1.51%. The trials are listed below, with the straps added to the core grid,
whose straps stood every 10.8 um on M5, M6 and M7.

=========================================================  =========  =========
Core grid                                                  VDD (%)    VSS (%)
=========================================================  =========  =========
Top route 13                                               1.59       1.54
M7 every 5.4 um                                            1.40       1.42
M7 pairs added from x = 277 to 385 um only                 1.41       1.44
M5 and M7 every 5.4 um                                     1.13       1.30
M6 and M7 every 5.4 um                                     1.13       1.29
M7 and M6 pairs added over the host-edge area only         1.27       1.44
M7 and M5 pairs added over the host-edge area only         1.13       1.44
=========================================================  =========  =========

Denser M7 alone leaves most of the drop, so it lies in the straps below M7.
Straps added over the host-edge area alone leave the band's corner at 1.44%,
and the worst point of the two full grids moves to the centre of
``u_slice0``, whose feed the top's region does not change. The two full
grids were each built from the floorplan to the final report, in a build
folder of their own:

=====================  ============  ===========  ==================
Core grid              Setup (SS)    Hold (FF)    Router violations
=====================  ============  ===========  ==================
M5 and M7 every 5.4    +8.6 ps       +2.5 ps      0
M6 and M7 every 5.4    +18.6 ps      +4.0 ps      0
=====================  ============  ===========  ==================

Denser M5 takes vertical tracks in the top's region and in the buffer strip
under the slices, and cost 10 ps of setup. The grid with M6 and M7 straps
every 5.4 um is taken (``flow/top/pdn.tcl``). The bump points on M9 are
unchanged, so ``signoff/sve_top.bumps.toml`` stays as it is.

2  Result
---------

This layout was judged by sign-off's IR group (``--only ir``) and its slack
and electrical groups (``--only slack,electrical``), each in an output
folder of its own::

    PASS  ir           2 of 2 items passed, 1071 s
    drop/VDD: 1.2075 % (at most 1.44), 7.61 mV at clkbuf_leaf_5__022828_ (363.69, 299.43)
    drop/VSS: 1.3086 % (at most 1.44), 8.24 mV at output4522 (642.573, 1.08)
    PASS  electrical   19 of 19 items passed, 1115 s
    PASS  slack        57 of 57 items passed, 1116 s
    figures: period_ns=0.952 setup_slack_ns=0.01782 hold_slack_ns=0.005433

The worst VSS point is now a DRAM output buffer in the strip under
``u_slice2``. The project's seven own checks pass on this layout, with flat
timing across the hierarchy at +5 ps of setup at SS and +4 ps of hold at FF
in func, and the routed netlist is equivalent to the RTL. The table below
compares the layout with top route 13.

==============================  ======================  ======================
Figure                          Top route 13            Top route 14
==============================  ======================  ======================
Flow setup at SS                +19.5 ps                +18.6 ps
Flow hold at FF                 +5.8 ps                 +4.0 ps
Sign-off setup at SS            +14.5 ps                +17.8 ps
Sign-off hold at FF             +6.1 ps                 +5.4 ps
Static drop VDD / VSS           1.577% / 1.508%         1.208% / 1.309%
The same at 1.25 x the load     1.97% / 1.88%           1.51% / 1.64%
Flat func setup / hold          +13 / +4 ps             +5 / +4 ps
Hold buffers, top               5.89%                   3.22%
Router violations               0                       0
Design area                     185,926 um2             185,617 um2
==============================  ======================  ======================

With the slice's 0.41% (slice sign-off 6), the two levels drop 1.72% at most
together, 2.15% at 1.25 times the load, against 3%.

3  Further groups and a gate-simulation failure
-----------------------------------------------

A run of the layout groups (``--only`` with every group but drc, rtl,
crossings, coverage and mutants, at four cores) gave these verdicts before
it was stopped (section 4)::

    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 32 s
    OPEN  placement    3 of 4 items passed, 56 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  grid         7 of 7 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 369 s
    PASS  bench        17 of 17 items passed, 684 s
    PASS  power        4 of 4 items passed, 957 s
    PASS  corners      14 of 14 items passed, 1099 s
    PASS  macros       15 of 15 items passed, 1190 s
    FAIL  gatesim      0 of 13 items passed, 1267 s
    PASS  lvs          7 of 7 items passed, 1608 s
    PASS  ir           2 of 2 items passed, 1921 s
    PASS  routing      6 of 6 items passed, 2334 s

Placement is open on the legal check of the ``tool:`` row. The gate
simulation failed twice over. Its synthesized-netlist runs did not build,
because a bench check written during the run reached inside the design
(``dut.u_slice3``), which the bench must not do and which the netlists do
not allow; that check was taken out again, and the exception that it was
to cover rests on the proof in the plan, section 7.1. The final-netlist
runs failed from one random start alone, at time 0::

    fail final/test=workload: fails from seed2: %Error: sve_tracker.sv:377: Assertion failed in sve_tb.dut.u_u_slice3.u_tracker: 'assert' failed.

The tracker's free-entry assertion is judged at every clock edge with the
slice out of reset, and the random start state read as out of reset at time
0, before the reset edge arrived. The same pattern stands in the line
buffer and the flop FIFO. Their assertions are no longer judged at time
zero (commit 99a36f1). Synthesis ignores assertions, and both netlists came
out the same byte for byte, so the layout stands. On the bench of this
commit, with that change, the design and gatesim groups pass::

    PASS  design       14 of 14 items passed, 30 s
    PASS  gatesim      24 of 24 items passed, 804 s

Top sign-off 4 had passed the gate simulation on top route 13 from the same
seeds, with the bench of commit 6772556. Both the netlist and the bench have
changed since, and either change moves the random start state, so which of
them brought seed2 to this state was not found.

4  Groups judged after slice sign-off 7
---------------------------------------

Once slice sign-off 7 had passed on the present RTL and bench, the top's
levels group, which reads that run, and the groups that the run of section 3
had left out were judged on this layout, unchanged and rebuilt by ``make
signoff`` at commit f5356b1, in partial runs (``--only``, four cores, and ten
for DRC)::

    PASS  design       14 of 14 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  rtl          6 of 6 items passed, 142 s
    PASS  coverage     8 of 8 items passed, 163 s
    PASS  crossings    11 of 11 items passed, 194 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4155 s
            note: the deck ran on 783 of the die's 3915 windows; --seed draws others
            note: 1062432 markers lie in 16 rules that stock blocks break too, and are not judged

The denser M6 and M7 straps brought no DRC violation. The legal-placement
check of the ``tool:`` row, tried again on this layout, still stops inside
the command (``__n (which is 881) >= this->size() (which is 837)``).

5  Not run
----------

The clocks, sdc, constrained and exceptions groups take about three hours
in one timing session each (top sign-off 4), and none of them has judged
this layout. A first partial run of them went beside slice sign-off 7 and
was ended by the out-of-memory handler within ten minutes. The mutants
group has not run on this layout, and goals did not run. The whole sign-off
run of the top on this layout has not run.

The whole run of the top on this layout followed as `top-signoff-5`_. It
passed every group but the placement group's legal check, which stays open
on the ``tool:`` row.

.. _top-signoff-5: top-signoff-5.rst
