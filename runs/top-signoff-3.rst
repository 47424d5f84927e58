.. ============================================================================
.. top-signoff-3.rst : whole sign-off run of the top on top route 8
.. ============================================================================

Top sign-off 3
==============

This is the whole sign-off run of the top on top route 8 (`top-route-8`_,
build C) over slice route 7, the layouts that a clean clone of the flow
builds (the same DEF, by its checksum). It was started with ``make
judge-sve_top JUDGE_CORES=4`` (``signoff run signoff/sve_top.toml -j 4
--record``) on commit aada430, with the command at version 1.6d, and took
4 h 17 min.

A first start at five cores was ended by the machine's memory limit after
five minutes. The command's own process held 15.6 GB while two synthesis
runs (the rtl and mutants groups) held 13.6 GB and 11.8 GB beside three
timing sessions. At four cores the tool processes of the run were given a
higher out-of-memory score than the command's own process, so that a
shortage would end one check and not the run. No process was ended.

.. _top-route-8: top-route-8.rst

1  Results
----------

The command's verdict::

    SIGNOFF FAIL sve_top (not signed off): 26 passed; failed: clocks, constrained; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

The clocks and constrained groups failed only on the pending rows that
top sign-off 2 had left, under which nothing fails any more::

    fail pending/slew/*: nothing fails under the pending row sve_top:clocks:slew/*: remove the row
    fail pending/output_delay/func: nothing fails under the pending row sve_top:constrained:output_delay/func: remove the row
    fail pending/endpoints/func: nothing fails under the pending row sve_top:constrained:endpoints/func: remove the row

Those three rows are removed, which leaves the legal-placement row alone, a
fault of the command. Judged again with the rows as they now stand, the
same layout would end SIGNOFF OPEN. That was not run again. The figures of
the run are the top's rows of ``runs/signoff.csv``, which the command
wrote.

The groups and their verdicts are listed below.

===========  ========  ==============================================================
Group        Verdict   Figure or first failing item
===========  ========  ==============================================================
lock         pass      2 of 2
size         pass      2 of 2
structure    pass      7 of 7 (22 unread APB write data bits listed)
design       pass      14 of 14
placement    open      legal: the command's check_placement stops inside (a ``tool:`` row)
equiv        pass      6 of 6, with scan held off
grid         pass      7 of 7
crossings    pass      10 of 10
rtl          pass      6 of 6
coverage     pass      8 of 8
bench        pass      17 of 17
power        pass      4 of 4
parasitics   pass      3 of 3
electrical   pass      19 of 19
slack        pass      57 of 57, setup +25.5 ps at SS, hold +7.3 ps at FF
corners      pass      14 of 14
macros       pass      15 of 15
lvs          pass      7 of 7
ir           pass      2 of 2, 1.593% VDD and 1.719% VSS at most 1.8%
gatesim      pass      24 of 24
routing      pass      6 of 6
mutants      pass      2 of 2
exceptions   pass      3 of 3
clocks       fail      18 of 19, only the stale pending row; clock pin slew at TT 38.4 ps
sdc          pass      31 of 31
constrained  fail      26 of 28, only the two stale pending rows
drc          pass      3 of 3 (783 of 3,915 windows, as the command draws them)
levels       pass      1 of 1
goals        pass      1 of 1
===========  ========  ==============================================================

The worst slack of each mode and corner, from the timing sessions of the run,
is given in ns below. Shift and capture gave the same figures.

=========  ================  ================  ================
Mode       SS setup/hold     FF setup/hold     TT setup/hold
=========  ================  ================  ================
func       0.0255 / 0.0283   0.2648 / 0.0073   0.1860 / 0.0160
shift      1.3435 / 0.0283   1.6793 / 0.0073   1.5534 / 0.0160
capture    1.3435 / 0.0283   1.6793 / 0.0073   1.5534 / 0.0160
=========  ================  ================  ================

2  Against top sign-off 2
-------------------------

Top sign-off 2 judged top route 4 and failed on setup, clock pin slew at TT,
the func output delay of ``shift_clk_out`` and levels, and stayed open on
slew, IR and legal placement. The fixes are recorded in top routes 5 to 8
and in slice sign-off 4. The table below compares the two runs.

==========================  =======================  =======================
Figure                      Top sign-off 2           Top sign-off 3
==========================  =======================  =======================
Setup at SS                 -23.1 ps                 +25.5 ps
Hold at FF                  +6.4 ps                  +7.3 ps
Slew over the limit         32 pins, 0.90 ns worst   none
Static drop VDD / VSS       4.95% / 5.12%            1.593% / 1.719%
Clock pin slew at TT        136.93 ps at 44 pins     38.4 ps, none over
``shift_clk_out`` in func   no output delay          constrained
Levels                      fail                     pass
==========================  =======================  =======================

3  What is open
---------------

The legal-placement check still stops inside the command, as on top routes
4 and 7, and stays a ``tool:`` row; the layout flow's own
``check_placement`` stands in for it.

The drop is higher than the 0.93% and 1.17% that the ir group alone read
on the same layout (`top-route-8`_). Its worst point is now over
``u_slice0`` (103.5, 106.2 um) and not at the staging SRAMs::

    drop/VDD 1.593 % (at most 1.8), 10 mV at u_slice0 (103.464, 106.197)
    drop/VSS 1.7187 % (at most 1.8), 10.8 mV at u_slice0 (103.464, 105.813)

The whole run's power group reports 325.6 mW, the slices' power with the
top's, against 33.0 mW in top sign-off 2, so the top's grid here carries
the slices' current as well. That reading of the difference has not been
traced further. With the slice's own 0.416% the two levels drop 2.13% at
most, under 3%, and the top keeps 0.08% of its 1.8% share.

The DRC deck ran on 783 of the die's 3,915 windows, as the command draws
them. ``make signoff`` was not run, because its rebuild and two whole runs
take longer than a working session.
