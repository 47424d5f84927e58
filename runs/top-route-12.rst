.. ============================================================================
.. top-route-12.rst : top on slice route 9, slice clocks aimed 40 ps late
.. ============================================================================

Top route 12
============

This run takes the top from synthesis to GDS on slice route 9's views (build
A), in a build folder of its own, with the grid of top route 11. Build 1
kept the 100 ps aim for the slices' registers, and build 2, from the clock
tree on, went back to 40 ps (commit f3a3acf).

.. image:: top-route-12.png

1  Slice clocks
---------------

Slice route 9 carries little hold delay on its DRAM inputs, so the aim that
top route 11 needed turned against its outputs. Build 1 missed setup at SS
by 53.3 ps::

    dram0_req_valid (output)             1206.4 1259.7  -53.3 (VIOLATED)
    u_slice0/dram_req_ready (sve_slice)  1301.2 1334.1  -32.8 (VIOLATED)
    u_slice0/dram_rsp_data[41] (sve_slice) 1344.1 1290.1   54.0 (MET)

With the 40 ps aim, build 2 meets setup. From ``make -f flow/flow.mk
check-route-top``::

    pass     router violations 0
    pending  hold slack at fast -7.9 ps
    pass     hold slack at slow 6.6 ps
    pass     setup slack at fast 212.6 ps
    pass     setup slack at slow 2.7 ps

The one hold miss is ``u_slice0/dram_req_ready``, 7.9 ps at FF, where setup
keeps 38.7 ps at SS. The slice's slow view asks 284 ps of hold at that pin,
because it loads the enables of about 1,200 output and skid registers
through a tree, and the repair after routing adds no cell there, since it
keeps 20 ps of setup in hand. Top route 11 missed the same pins of slices 3
and 0 by 5.5 ps and 4.9 ps. One delay cell on each such net, placed by an
ECO on the routed database, is the next step; the miss stands in
``signoff/pending``.

Sign-off by groups on build 2 (``signoff run signoff/sve_top.toml
--only slack,electrical,clocks``, in an output folder of its own) reads
setup at +12.9 ps at SS and the same one hold miss::

    PASS  electrical   19 of 19 items passed, 665 s
    FAIL  slack        56 of 57 items passed, 667 s
            fail hold/func/FF: -0.008021 ns (at least 0), dram0_req_ready to u_slice0/dram_req_ready;
                 1 of 45789 endpoints miss, by 0.008021 ns in all

2  Drop
-------

The router's grid analysis on build 2 (``flow/top/ir_estimate.tcl``), with
each slice at 85.7 mW and the top's instances at top sign-off 3's power,
reads 1.11% on VDD (at ``u_slice3``) and 1.36% on VSS (at ``u_slice0``),
against 1.44%, as on top route 11. Sign-off's IR group needs the slice's
whole run on its GDS for the slices' current, so it was not run.
