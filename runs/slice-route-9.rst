.. ============================================================================
.. slice-route-9.rst : scan enable tree after the port cells
.. ============================================================================

Slice route 9
=============

Slice sign-off 5 failed on slice route 8 with 0.57 ns of slew at the scan
enable pin of ``fail_q[4]``, which the port buffers had moved 170 um from its
enable leaf after the tree was built, and with 7.3 ps of setup at the DRAM
responses, whose inputs carried up to 470 ps of hold delay. This run
(build A) takes the slice from floorplan to GDS and its views with the scan
enable tree built after the port cells stand at their pins (commit b9fb81c),
in a build folder of its own. Build B also left the enable tree's upper
levels to the slew repair, as the top does.

.. image:: slice-route-9.png

1  Build A
----------

From its ``6_final_timing.rpt``::

    slow  setup wns      0.8 tns        0.0   hold wns     22.3 tns        0.0
    fast  setup wns    169.2 tns        0.0   hold wns      4.5 tns        0.0
    cells 136353  area 21406.1 um2  slvt 47 (0.03%)  hold buffers 9596 (3.82% of area)

The router left no violation. The placement came out differently, and the
DRAM responses now carry little hold delay inside the slice: in the slow
view their setup arc is -63 ps where slice route 8's was +75 ps, and their
hold arc 166 ps where it was 43 ps, so the top's path into the pin carries
that hold margin instead. Sign-off by groups (``signoff run
signoff/sve_slice.toml --only slack,electrical,clocks``, in an output folder
of its own)::

    PASS  slack        57 of 57 items passed
    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 11 pins over; worst scan_enable_tree_1_0/A 0.3676 ns (at most 0.32)

The remaining slew is at the inputs of the enable tree's second level, whose
nets span the slice and are kept from repair with the rest of the tree.
slice route 8 had the same at 10 pins (0.356 ns), behind the larger miss.
The clocks group had not ended when the build folder was reused for build B.

2  Build B
----------

Build B keeps only the leaves of the enable tree (1,080 buffers in three
levels) and leaves the levels above to the slew repair. Detailed routing did
not converge: the violations fell to 986 by the ninth iteration and rose
again to 1,344, and the step stopped with unrouted nets. The cause was not
traced. Build A's layout is the slice of this commit, and its second-level
slew stands in ``signoff/pending``.
