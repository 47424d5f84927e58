.. ============================================================================
.. make-signoff-2.rst : make signoff on the repaired RTL, both levels judged
.. ============================================================================

Make sign-off 2
===============

This is the ``make signoff`` call that rebuilt both levels from the RTL of
commit f5356b1 and judged them, with the command at version 1.6d and whole
runs at four cores. Its stamp key is 64c1c58c6c34493c. The call was stopped
by a signal after the slice's run and resumed at the top's run on commit
c3c2383, whose changes to records and documents leave the key as it was.
Every step ended, and the call closed with::

    ==== signoff steps: layout-sve_top:passed judge-sve_slice:passed judge-sve_top:passed own-checks:passed

The slice is signed off. The top's verdict is SIGNOFF OPEN on the ``tool:``
row of ``signoff/pending`` alone, so the design is not signed off by the
command's own reading.

1  Steps
--------

The steps are listed below. Times are UTC on 2026-12-26.

================  ===========  =========  ==============================================================
Step              Ended        Took       Result
================  ===========  =========  ==============================================================
layout-sve_top    06:58:27     16 min     synthesis, slice and top to GDS; slice route 10 build E and
                                          top route 14 again, the top's DEF byte for byte
judge-sve_slice   10:25:37     3 h 27     `slice-signoff-7`_: SIGNOFF PASS, 27 groups passed
judge-sve_top     17:18:46     3 h 36     `top-signoff-5`_: SIGNOFF OPEN, 28 groups passed, placement
                                          open on the ``tool:`` row
own-checks        13:27:27     4 min      7 passed, 0 failed
================  ===========  =========  ==============================================================

The own checks ran after the first start of the top's run, which the
out-of-memory handler ended (`top-signoff-5`_, section 3). They read the
same databases and the same files, and their stamp stood when the top's
run was started again.

.. _slice-signoff-7: slice-signoff-7.rst
.. _top-signoff-5: top-signoff-5.rst

2  Own checks
-------------

The lines of the own checks that carry a figure::

    pass  chains hold at most 300 flops (longest 274)
    pass  every scan flop on a chain (140510 of 140510)
    pass  func slow: setup met flat (0.005 ns)
    pass  func fast: hold met flat (0.004 ns)
    pass  shift fast: hold met flat (0.004 ns)
    pass  slice: SLVT 0.23% of cells, at most 25%
    pass  top: hold buffers 3.22% of cell area, under 7%
    pass  overall: hold buffers 3.47% of cell area, under 7%
    pass  slice outline at 62.8% of the synthesized area (target 63%)
    pass  VDD: slice and top together 0.392% at 1.25 times the shift load, under 3.0%
    pass  VSS: slice and top together 0.441% at 1.25 times the shift load, under 3.0%

3  Legal placement
------------------

The command's legal-placement check stops inside the command on the top. A
new own check, ``check-legal-placement``, stands in for it. It runs the
layout tool's own placement check (rows, sites, overlaps and padding) on the
final database of each level. It was written after this call, so it ran on
its own, on the same databases::

    pass  slice: 251707 placed cells on rows and sites, with no overlap
    pass  top: 456458 placed cells on rows and sites, with no overlap

On its bad input, three cells of which two overlap, it fails::

    FAIL  bad: illegal placement among 3 cells, listed above

The counts take in fill, tap and decap cells. ``make own-checks-cases``
passed with this case among the others.

4  What is open
---------------

The legal-placement check of the command stays open as a ``tool:`` row. No
other item of either level is open. The next ``make signoff`` runs every
step again, because the key has changed with the new own check, the
Makefile and ``signoff/pending``.
