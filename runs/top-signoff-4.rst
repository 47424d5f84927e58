.. ============================================================================
.. top-signoff-4.rst : whole sign-off run of the top on top route 13
.. ============================================================================

Top sign-off 4
==============

This is the whole sign-off run of the top on top route 13 (`top-route-13`_)
over slice route 10, build E, whose own whole run is slice sign-off 6. It
was started with ``make judge-sve_top`` (``signoff run signoff/sve_top.toml
-j 4 --record``) on commit 6772556, with the command at version 1.6d, and
took 3 h 21 min. It is the first whole run of the top that takes each
slice's current from the slice's run on the same GDS and the top's power
over the worst-load window of ``test=workload``.

.. _top-route-13: top-route-13.rst

1  Results
----------

The command's verdict::

    SIGNOFF FAIL sve_top (not signed off): 27 passed; failed: ir; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

The IR group failed on both rails::

    FAIL  ir           0 of 2 items passed, 2411 s
            fail drop/VDD: 1.5773 % (at most 1.44), 9.94 mV at _052492_ (363.771, 321.57)
            fail drop/VSS: 1.5079 % (at most 1.44), 9.5 mV at u_host_egress.response[11]$_DFF_P_ (362.097, 297)
            note: static, with ideal supplies: VDD at the 708 points of power.sources; VSS at the 464 points of power.sources

The placement group stayed open on its legal check, which stops inside the
command (``vector::_M_range_check: __n (which is 881) >= this->size()
(which is 837)``), as on top routes 4, 7, 8 and 13. That is the ``tool:`` row
of ``signoff/pending``. The groups and their verdicts are listed below.

===========  ========  ==============================================================
Group        Verdict   Figure or first failing item
===========  ========  ==============================================================
lock         pass      2 of 2
size         pass      2 of 2
structure    pass      7 of 7
design       pass      14 of 14
placement    open      legal: the command's check_placement stops inside (a ``tool:`` row)
equiv        pass      6 of 6, with scan held off
grid         pass      7 of 7
rtl          pass      6 of 6
crossings    pass      11 of 11
parasitics   pass      3 of 3
electrical   pass      19 of 19
slack        pass      57 of 57, setup +14.5 ps at SS, hold +6.1 ps at FF
corners      pass      14 of 14
power        pass      4 of 4, 396.6 mW over the window, each slice at 85.86 mW
bench        pass      17 of 17
coverage     pass      8 of 8, 100% of lines and branches
ir           fail      1.577% VDD and 1.508% VSS, at most 1.44%
lvs          pass      7 of 7
macros       pass      15 of 15
gatesim      pass      24 of 24
routing      pass      6 of 6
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
func       0.0145 / 0.0243   0.2066 / 0.0061   0.1450 / 0.0125
shift      1.2569 / 0.0243   1.6796 / 0.0061   1.5391 / 0.0125
=========  ================  ================  ================

The worst setup path runs from ``host_rsp_ready`` to the address of the low
staging SRAM, and the worst hold path lies inside a request bus stage. The
bench gave the figures of slice sign-off 6: 1.000 host requests
per cycle, 0.931 DRAM requests per port and cycle over the window, 0.698
lines per cycle in one slice and 7 cycles of index-hit latency.

The mutants group could not try its survivors for equivalence, because the
machine's out-of-memory handler ended its synthesis process (16 GB) while
testbench builds ran beside the run. The command counts that as
a note, not a failure. Its
survivors are those of the top's draw at cc22316 (3, 11, 18, 28 and 105).
The bench of this run is that of commit 6772556, without the three cases
that catch the slice's survivors 23, 107 and 109.

2  The drop
-----------

Both worst points lie in the top's own logic at the host edge, south of the
low staging SRAM and west of the notch. A map of the drop in 25 um tiles
shows the whole strip from x = 340 to 390 um and y = 270 to 400 um above
1.25%, and a second area at the band's corner under the notch (x = 400 to
425 um, y = 200 to 225 um) at 1.48% on VSS. The drop over the slices' centre
lines, which the grid was last shaped for, is 1.31% at most.

Along a row through the VDD point, the drop rises smoothly from 1.5 mV at x
= 300 um to 9.5 mV at x = 362 um, with no step at the 10.8 um pitch of the
M5 straps. The cells' rails are therefore not the cause, but the straps
between them and the bump mesh, which stood every 10.8 um on M5, M6 and M7
in the top's region. The strip draws about 1.2 W/mm2 in cells beside 17 mW
of SRAMs, and the notch leaves it bumps on its west side only.

The router's grid analysis had read this layout at 1.11% and 1.36%
(`top-route-13`_). Its list of instance powers had been written by hand
from the command's files and kept the netlist's escapes in the names, so
every register drew nothing. With the powers of this run read directly,
the same analysis reads 1.59% and 1.54%, within 0.03 of sign-off. The fix is
recorded in `top-route-14`_.

.. _top-route-14: top-route-14.rst

3  Against top sign-off 3
-------------------------

Top sign-off 3 judged top route 8 with power over the whole workload and
the former IR limit of 1.8%. The table below compares the two runs.

==========================  =======================  =======================
Figure                      Top sign-off 3           Top sign-off 4
==========================  =======================  =======================
Layout                      top route 8              top route 13
Power window                whole run                worst-load window
Total power                 325.6 mW                 396.6 mW
Static drop VDD / VSS       1.593% / 1.719%          1.577% / 1.508%
IR limit                    1.8%                     1.44%
Setup at SS                 +25.5 ps                 +14.5 ps
Hold at FF                  +7.3 ps                  +6.1 ps
Verdict                     FAIL (stale rows)        FAIL (ir)
==========================  =======================  =======================

4  Not run
----------

No whole run of the top has been made on top route 14, which carries the
new grid. ``make signoff`` has not run.
