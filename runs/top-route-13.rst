.. ============================================================================
.. top-route-13.rst : top on slice route 10, hold ECO at dram_req_ready
.. ============================================================================

Top route 13
============

Top route 12 missed hold by 7.9 ps at ``u_slice0/dram_req_ready``, where the
repair after routing would add no cell because it keeps 20 ps of setup in
hand. This run first tries a hold ECO on the routed database for that pin,
then takes the top from synthesis to GDS on each build of slice route 10,
with the top's own settings unchanged.

.. image:: top-route-13.png

1  Hold ECO
-----------

The stage (``flow/top/post_route.tcl`` with ``flow/top/hold_eco.tcl``, called
by the flow at commit e965d3d) extracts the routed top again after the
routed repair, puts a ``BUFx2_ASAP7_75t_R`` in front of each slice's
``dram_req_ready`` whose hold slack at FF is negative, and places and routes
again. On top route 12's database as a clean clone builds it::

    Hold ECO: u_slice0/dram_req_ready hold -7.9 ps at fast
    Hold ECO: u_slice1/dram_req_ready hold 6.6 ps at fast
    Hold ECO: u_slice2/dram_req_ready hold 44.5 ps at fast
    Hold ECO: u_slice3/dram_req_ready hold 45.6 ps at fast
    Hold ECO: u_slice0_ready_hold45277 (BUFx2_ASAP7_75t_R) in front of u_slice0/dram_req_ready

The router left no violation, and the routed top read hold at +0.3 ps at FF
(at ``dram3_req_data`` outputs) and setup at +2.7 ps at SS. A what-if in
the static timer on the same database had given that buffer 13 ps of hold
at FF for 35 ps of setup at SS, against 41.7 ps of setup at the pin.

On slice route 10's views every ``dram_req_ready`` met hold in the flow, so
the stage added nothing there, and the flow no longer calls it.

2  Builds on slice route 10
---------------------------

Each slice build changes the slice's views, and the top's worst paths stay
at the ``dram_req_ready`` pins, where the slice's view asks about 180 ps of
hold at FF and the top's feed is one port buffer and a few hold cells. The
builds are compared below, with the flow's figures at the end of its final
report and sign-off's slack group (``signoff run signoff/sve_top.toml --only
slack,electrical``, in an output folder of its own).

=============  ============  ===========  ============  ============================
Slice build    Flow setup    Flow hold    Sign-off      Sign-off hold (ps)
               (SS, ps)      (FF, ps)     setup (ps)
=============  ============  ===========  ============  ============================
A              19.8          5.5          20.6          6.2
B              1.7           0.4          14.7          -4.7 at u_slice3/dram_req_ready
C              14.1          1.9          13.2          1.1 at u_slice0/dram_req_ready
E              19.5          5.8          14.5          6.1
=============  ============  ===========  ============  ============================

The router left no violation in any build. On build A, sign-off's placement
group was run too, and its legal check stopped inside the command again
(``vector::_M_range_check: __n (which is 881) >= this->size() (which is
837)``), so the ``tool:`` row stays. Flat timing across the hierarchy passed
on builds A and C (func FF hold +4 ps and +1 ps).

The top on build E is the top of this commit. Its sign-off groups::

    PASS  electrical   19 of 19 items passed, 1040 s
    PASS  slack        57 of 57 items passed, 1042 s
    figures: period_ns=0.952 setup_slack_ns=0.014489 hold_slack_ns=0.006073

Its grid is that of top route 12. The router's grid analysis
(``flow/top/ir_estimate.tcl``), with each slice at 85.7 mW and the top's
instances at top sign-off 3's power, reads 1.11% on VDD and 1.36% on VSS
against 1.44%, as on top route 12. Sign-off's IR group takes each slice's
current from the slice's whole run on the same GDS (slice sign-off 6), and
the top's whole run has not run.

That estimate left every register without power, because its list of
instance powers kept the netlist's escapes in the names. The top's whole run
(top sign-off 4) measured 1.58% and 1.51% on this layout.
