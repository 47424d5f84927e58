.. ============================================================================
.. slice-signoff-6.rst : whole sign-off run of slice route 10
.. ============================================================================

Slice sign-off 6
================

This is the whole sign-off run of the slice on slice route 10, build E
(`slice-route-10`_), the layout that the flow builds at commit 9eb1cb3 and
later. It was started with ``make judge-sve_slice`` (``signoff run
signoff/sve_slice.toml -j 4 --record``) on commit 9eb1cb3 with the pending
list of commit cc22316, with the command at version 1.6d, and took
3 h 10 min at four cores. A partial sign-off run of the top, the own
checks and a clean-clone CI run went beside it, each with a higher
out-of-memory score than the run. No process was ended.

.. _slice-route-10: slice-route-10.rst

1  Results
----------

The verdict, with the lines of the groups that decided the earlier runs::

    PASS  electrical   19 of 19 items passed, 2124 s
    PASS  slack        57 of 57 items passed, 2130 s
    PASS  ir           2 of 2 items passed, 3370 s
    PASS  gatesim      24 of 24 items passed, 3690 s
    PASS  drc          3 of 3 items passed, 4400 s
    PASS  mutants      2 of 2 items passed, 5366 s
    PASS  clocks       15 of 15 items passed, 11376 s
    SIGNOFF PASS sve_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures of the run are listed below. They are also in
``runs/signoff.csv``, whose slice rows the run wrote.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack (func, SS)          +19.3 ps
Hold slack (func, FF)           +1.4 ps
Hold slack (shift, FF)          +2.7 ps
Worst slew at SS                0.2998 ns at a scan input (at most 0.32 ns)
Power over the worst-load       85.9 mW
window
Static drop VDD / VSS           0.41% / 0.41% (at most 0.48%)
Bench on the final netlist      24 of 24 (three random starts and all ones)
Throughput, slice rate,         1.000 requests per cycle, 0.698 lines per
latency                         cycle, 7 cycles
Mutants caught                  26 of 30 (86.7%, one more proved
                                equivalent), 18 of 20 in control
Line / branch coverage          99.7% / 99.6%
DRC violations                  0 (73,770 markers in rules that stock blocks
                                break too, not judged)
Clock pin slew at TT            48.17 ps (at most 60 ps)
==============================  ==========================================

2  Survivors and what was not judged
------------------------------------

Four mutants of the whole draw and two of the control draw survive. Mutants
12, 27 and 30 are the survivors of slice sign-off 4, none of which changes
what the ports see. The others want better tests:

- 23: ``reset_n`` stuck at 1 in the reset of ``victim_claimed``
  (``sve_index_miss.sv``, line 692). A register that misses its reset
  shows only from a power-up value that matters, which the mutant's runs
  did not meet.
- 107: ``image_select[25]`` inverted in the line state update of the line
  buffer (``sve_line_buffer.sv``, line 381).
- 109: the append-or-forward condition of ``line_ready`` inverted
  (``sve_line_buffer.sv``, line 180).

The SRAMs have typical views only, so paths that touch them and their power
are estimates. The levels group does not apply at the slice, which holds no
hardened block. The top's whole run, which takes each slice's current from
this run, has not run.
