.. ============================================================================
.. make-signoff-1.rst : first make signoff on a clean clone, stopped after the top
.. ============================================================================

Make sign-off 1
===============

This is the first call of ``make signoff`` on a clean clone of commit
920e2ad, with its own build folder, the sign-off command at version 1.6d and
whole runs at four cores. At that commit the target judged the top before the
slice. The call ran the layout step and the top's whole run, and was stopped
by hand at the start of the slice's run, since that run would not have ended
within the working session. It gave no verdict for the slice and ran no own
check. Commit 373684c then put the slice's run before the top's again, for
the reasons found below.

1  Steps
--------

================  ===================  =========  ===============================================
Step              Started (UTC)        Took       Result
================  ===================  =========  ===============================================
layout-sve_top    2026-12-24 19:51:53  16.5 min   passed; synthesis, slice and top to GDS
judge-sve_top     2026-12-24 20:08:24  4 h 20     SIGNOFF FAIL: levels failed, placement open
judge-sve_slice   2026-12-25 00:28:56  --         stopped by hand after a few seconds, no stamp
own-checks        --                   --         not run
================  ===================  =========  ===============================================

The rebuild gave the layouts of top route 8 and slice route 7 again. The
final DEF of the top has checksum fe9451fe45e7a8542f5bc3a7178443cb and that
of the slice acac89f2f7086ef4da71bb0fe9fda3b6, the same as in the work tree.
The slice's slow, typical and fast timing views are the same files as well,
each written in a session with only its own corner loaded. Their
clock-to-output delays, as the first entry of each table, run from 440 to
736 ps slow, 327 to 538 ps typical and 261 to 429 ps fast.

2  The top's run
----------------

The command's verdict::

    SIGNOFF FAIL sve_top (not signed off): 26 passed; failed: levels; open: placement; not applicable: lock, frozen, antenna, rebuilt, faults, record

The failure lies in the order of the steps, not in the layout::

    FAIL  levels       0 of 1 items passed, 0 s
            fail sve_slice: no run of its own has judged this GDS; see 'signoff help levels'

In the clone's build no slice run had yet judged the slice's GDS. Top
sign-off 3, on the same layout in the work tree after slice sign-off 4,
passed levels.

The order also changes the top's power and drop. The command takes a
hardened block's power from that block's own run, and with none in the
build the slices drew no current::

    top sign-off 3 (after slice sign-off 4)  power 325.6 mW, macros 313.5 mW   drop 1.593% VDD, 1.719% VSS
    make sign-off 1 (no slice run yet)       power 34.0 mW,  macros 21.9 mW    drop 0.93% VDD,  1.17% VSS

The macro power of top sign-off 3 is the top's three SRAMs (21.9 mW) and four
times the slice's own 72.9 mW (slice sign-off 4). The lower drop of this run
equals what the ir group alone had read on top route 8. That explains the
difference that top sign-off 3 left open: with no slice run in the build the
slices carry no current. The figure that counts is the one with the slices'
current, 1.593% and 1.719%.

The lock group did not apply, because the clone stood in a folder with no
locked limits beside it::

    N/A   lock         there is no ../shared/lock, so nothing was compared

``signoff lock`` run in the work tree on the same commit passed (0 of 2
locked files missing or changed). The next call is to stand in a folder
beside the locked limits.

Every other group gave what top sign-off 3 gave: slack (setup +25.5 ps at
SS, hold +7.3 ps at FF), electrical, clocks, sdc, constrained, exceptions,
DRC (783 of 3,915 windows), LVS, gate simulation, mutants, coverage, bench
and goals pass. The legal-placement check stopped inside the command as
before (880 >= 837); its ``tool:`` row in ``signoff/pending`` holds. The same
check, run alone on top route 8 in the work tree at the start of this
session, stopped in the same way.

The command wrote this run's figures into the clone's ``runs/signoff.csv``.
They were not carried into the project's file, because their power and drop
lack the slices' current.

3  What is open
---------------

``make signoff`` has still not run to its end. Since 373684c it judges the
slice first. The layout and the slice's run take about 3 h 35 min and the
top's run and the own checks about 5 h, so one call spans two working
sessions. The stamps let the second call on the same clone resume at the
top's run.
