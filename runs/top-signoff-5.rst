.. ============================================================================
.. top-signoff-5.rst : whole sign-off run of the top on top route 14
.. ============================================================================

Top sign-off 5
==============

This is the whole sign-off run of the top on top route 14 (`top-route-14`_)
over slice route 10, build E, whose own whole run is `slice-signoff-7`_. It
is the third step of the ``make signoff`` call on commit f5356b1 (stamp key
64c1c58c6c34493c) that rebuilt both levels, resumed at commit c3c2383 with
the same key. The command was at version 1.6d (``signoff run
signoff/sve_top.toml -j 4 --record``). The run started at 13:42:59 UTC and
took 3 h 36 min.

.. _top-route-14: top-route-14.rst
.. _slice-signoff-7: slice-signoff-7.rst

1  Results
----------

The command's verdict::

    SIGNOFF OPEN sve_top (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

Every group that judges the design passed. The placement group stayed open
on its legal check alone, which stops inside the command, as on top routes
4, 7, 8 and 13::

    OPEN  placement    3 of 4 items passed, 94 s
            error legal: check_placement gave no verdict; see .../placement/legal.log [open: tool: ...]

    RESULT 1 vector::_M_range_check: __n (which is 881) >= this->size() (which is 837)

This is the ``tool:`` row of ``signoff/pending``. The groups and their
verdicts are listed below.

===========  ========  ==============================================================
Group        Verdict   Figure or first failing item
===========  ========  ==============================================================
lock         pass      2 of 2
size         pass      2 of 2
structure    pass      7 of 7
design       pass      14 of 14
placement    open      legal: the command's check_placement stops inside (a ``tool:`` row)
equiv        pass      6 of 6, with scan held off
crossings    pass      11 of 11
grid         pass      7 of 7
rtl          pass      6 of 6
bench        pass      17 of 17
coverage     pass      8 of 8, 100% of lines (1,617) and branches (665)
lvs          pass      7 of 7, 0 of 90,800 nets open, 0 shorts
parasitics   pass      3 of 3
electrical   pass      19 of 19, worst slew 0.286 ns (at most 0.32)
slack        pass      57 of 57, setup +17.8 ps at SS, hold +5.4 ps at FF
corners      pass      14 of 14
power        pass      4 of 4, 396.5 mW over the window, each slice at 85.86 mW
macros       pass      15 of 15
ir           pass      1.208% VDD and 1.309% VSS, at most 1.44%
gatesim      pass      24 of 24, from three random starts and from all ones
routing      pass      6 of 6, 0 router violations, 2.14 m of wire
mutants      pass      26 of 30, 19 of 20 in control
exceptions   pass      3 of 3
clocks       pass      18 of 18
sdc          pass      31 of 31
constrained  pass      26 of 26
drc          pass      3 of 3 (783 of 3,915 windows, as the command draws them)
levels       pass      1 of 1
goals        pass      1 of 1
===========  ========  ==============================================================

The worst slack of each mode and corner is given in ns below. Capture gave
the same figures as shift.

=========  ================  ================  ================
Mode       SS setup/hold     FF setup/hold     TT setup/hold
=========  ================  ================  ================
func       0.0178 / 0.0246   0.2232 / 0.0054   0.1549 / 0.0120
shift      1.2969 / 0.0246   1.7056 / 0.0054   1.5691 / 0.0120
=========  ================  ================  ================

The drop lines of the IR group::

    PASS  ir           2 of 2 items passed, 3142 s
            drop/VDD 1.2075 % (at most 1.44), 7.61 mV at clkbuf_leaf_5__022828_ (363.69, 299.43)
            drop/VSS 1.3086 % (at most 1.44), 8.24 mV at output4522 (642.573, 1.08)

These equal the figures of the ir group's partial run on this layout, and
the slack equals the slack group's. The mutants group left the same
survivors as top sign-off 4: 3, 11, 18 and 28 of the whole draw and 105 of
the control draw. The README gives the reasoning on each. It also noted
that the survivors were not tried for differences that no output uses,
because the design is too large, and that the design's own bench alone
catches 83.3% of the whole draw.

2  Against top sign-off 4
-------------------------

The table below compares the two whole runs of the top.

==========================  =======================  =======================
Figure                      Top sign-off 4           Top sign-off 5
==========================  =======================  =======================
Layout                      top route 13             top route 14
Grid in the top's region    M5 to M7 every 10.8 um   M6 and M7 every 5.4 um
Total power                 396.6 mW                 396.5 mW
Static drop VDD / VSS       1.577% / 1.508%          1.208% / 1.309%
IR limit                    1.44%                    1.44%
Setup at SS                 +14.5 ps                 +17.8 ps
Hold at FF                  +6.1 ps                  +5.4 ps
Coverage, lines/branches    100% / 100%              100% / 100%
Mutants                     26 of 30, 19 of 20       26 of 30, 19 of 20
Verdict                     FAIL (ir)                OPEN (placement, tool)
==========================  =======================  =======================

3  The first start
------------------

The call's first start of this step, at 13:15:21, was ended after eight
minutes by the machine's out-of-memory handler. The run's own process then
held 16.8 GB, beside two syntheses of about 15 GB each (the rtl group's and
the mutants group's) and a 2 GB timing session, on a machine of 47 GB. Make
reports such an end as a plain failure, so the call stamped the step as
failed with exit 2 and went on to the own checks. The stamp was removed by
hand before the second start, and the Makefile now leaves no stamp when the
system ends a sign-off run.

The second start ran with the same four cores. The out-of-memory scores of
the processes below the run's own process were raised (those that work in
the mutants folder most), so that a second peak would end a mutant proof
rather than the whole run. The peak was 40 GB, at 13:49, and no process was
ended.

4  Not run
----------

The command's legal-placement check gave no verdict. The own check
``check-legal-placement`` stands in for it and passes both levels
(`make-signoff-2`_).

.. _make-signoff-2: make-signoff-2.rst
