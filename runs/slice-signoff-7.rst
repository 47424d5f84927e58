.. ============================================================================
.. slice-signoff-7.rst : whole sign-off run of slice route 10, second
.. ============================================================================

Slice sign-off 7
================

This is the slice's whole sign-off run on slice route 10, build E
(`slice-route-10`_), repeated because the bench and the RTL assertions had
changed since `slice-signoff-6`_. It is the second step of a ``make
signoff`` call on commit f5356b1 (stamp key 64c1c58c6c34493c), with the
command at version 1.6d. The call's first step rebuilt both levels from
synthesis to GDS in 16 minutes. The top's routed DEF came out identical to
the one that top route 14 gave, and every figure of the slice equals slice
sign-off 6's. The run took 3 h 27 min at four cores (``signoff run
signoff/sve_slice.toml -j 4 --record``).

The call was then stopped by a signal as its top step began, because the
top's whole run (about 3 h 20 min) could not end within the session. A
stopped step leaves no stamp, so the next ``make signoff`` on the same key
reports the two finished steps again and starts at the top's run.

A partial run of the top's DRC, timing and constraint groups went beside it,
with a higher out-of-memory score. The out-of-memory handler ended it within
ten minutes, when the two runs together filled the memory. This run lost
nothing.

.. _slice-route-10: slice-route-10.rst
.. _slice-signoff-6: slice-signoff-6.rst

1  Results
----------

The verdict, with the lines of the longest groups::

    PASS  ir           2 of 2 items passed, 3974 s
    PASS  gatesim      24 of 24 items passed, 4011 s
    PASS  drc          3 of 3 items passed, 4904 s
    PASS  mutants      2 of 2 items passed, 5668 s
            note: survivor 12 (all): rtl/sve_clock_gate.sv:12: u_egress.g_data[0].u_gate.clock inverted at pin CLK of u_line_buffer.g_queue[0].u_gate.u_icg
            note: survivor 27 (all): bit 5 of a constant inverted in 'memwr_v2', in the logic of u_index_cache.recency_bits (Yosys's $memwr_v2, pin ADDR, bit 5 of 8)
            note: survivor 30 (all): bit 7 of a constant inverted in 'memwr_v2', in the logic of u_index_cache.dirty_bits (Yosys's $memwr_v2, pin ADDR, bit 7 of 8)
    PASS  clocks       15 of 15 items passed, 12367 s
    SIGNOFF PASS sve_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures are listed below. The run wrote the slice rows of
``runs/signoff.csv``, which are unchanged from slice sign-off 6.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack (func, SS)          +19.3 ps
Hold slack (func, FF)           +1.4 ps
Hold slack (shift, FF)          +2.7 ps
Power over the worst-load       85.9 mW
window
Static drop VDD / VSS           0.41% (2.6 mV, at most 0.48%)
Bench on the final netlist      24 of 24 (three random starts and all ones)
Throughput, slice rate,         1.000 requests per cycle, 0.698 lines per
latency                         cycle, 7 cycles
Mutants caught                  27 of 30 (90.0%, one more proved
                                equivalent), 20 of 20 in control
Line / branch coverage          99.7% / 99.6%
DRC violations                  0 (73,770 markers in rules that stock blocks
                                break too, not judged)
Clock pin slew at TT            48.17 ps (at most 60 ps)
==============================  ==========================================

2  Mutants and what was not judged
----------------------------------

The draw is the one of slice sign-off 6. Mutants 23, 107 and 109, which
survived it, are now caught by the bench cases written for them
(``test=reset_core``, ``test=index`` and ``test=slice_rate``). Mutants 12,
27 and 30 survive, none of which changes what the ports see, for the reasons
given in the record of slice sign-off 3: 12 clocks one read-queue clock gate
on the falling edge, so its registers load half a cycle early for readers on
the rising edge, and 27 and 30 change the reset of one set's replacement and
dirty bits, which insertions write before any read.

The SRAMs have typical views only, so paths that touch them and their power
are estimates. The levels group does not apply at the slice, which holds no
hardened block. The top's whole run on top route 14, which takes each
slice's current from this run, and the own checks of this ``make signoff``
call have not run.
