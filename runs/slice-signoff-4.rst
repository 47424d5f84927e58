.. ============================================================================
.. slice-signoff-4.rst : whole sign-off run of slice route 7, current bench
.. ============================================================================

Slice sign-off 4
================

Slice sign-off 3 judged slice route 7 (`slice-route-7`_) and ended open only
on mutants, at 22 of 30 with the bench as it stood at that run's start. This
run judges the same layout with the bench of commit 7f1edee and later, with
``make judge-sve_slice`` (``signoff run signoff/sve_slice.toml -j 5
--record``) on commit 8aa9a45, with the command at version 1.6d. It took
3 h 16 min at five cores and about 24 GB.

.. _slice-route-7: slice-route-7.rst

1  Results
----------

The verdict, with the lines of the groups that decided the earlier runs::

    PASS  slack        57 of 57 items passed, 2478 s
    PASS  ir           2 of 2 items passed, 3524 s
    PASS  drc          3 of 3 items passed, 4439 s
    PASS  mutants      2 of 2 items passed, 5162 s
    PASS  clocks       15 of 15 items passed, 11783 s
    SIGNOFF PASS sve_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures of the run are listed below. Its figures are also in
``runs/signoff.csv``, whose slice rows it wrote with the same values as
slice sign-off 3.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack (func, SS)          +4.0 ps, ``dram_req_ready`` into the arbiter
Hold slack (func, FF)           +4.6 ps
Clock pin slew at TT            34.41 ps (at most 60 ps)
Port register skew at SS        25.7 ps (at most 47.6 ps)
Static drop VDD / VSS           0.416% / 0.416% (at most 0.6%)
Mutants caught                  26 of 30 (86.7%), 18 of 20 in control
Line / branch coverage          99.6% / 99.6%
DRC violations                  0 (74,821 markers in rules that stock blocks
                                break too, not judged)
==============================  ==========================================

2  Notes and what was not judged
--------------------------------

The four survivors are those of slice sign-off 3's record (12, 21, 27 and
30), none of which changes what the ports see. The DRC deck ran on 89 of the
die's 441 windows, as the command chooses them. The SRAMs have typical views
only, so paths that touch them and their power are estimates. The levels
group does not apply at the slice, which holds no hardened block, and the
top's levels rule is judged in the top's own run.
