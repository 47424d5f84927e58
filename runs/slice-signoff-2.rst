.. ============================================================================
.. slice-signoff-2.rst : first whole sign-off run of the slice to its verdict
.. ============================================================================

Slice sign-off 2
================

The whole sign-off run of the slice, ``make judge-sve_slice`` (``signoff run
signoff/sve_slice.toml -j 4``), was run on slice route 5 at commit d352786,
with the machine to itself apart from layout runs of under 4 GB. It reached
its verdict in 2 h 58 min, and its own process held at most 22.8 GB. The
run judged 137,580 cells after routing, so the size at which the machine's
memory ended slice sign-off 1 is not a limit when nothing else large runs
beside it. The three timing audits (one for each mode, 71 to 85 minutes
each) took most of the time.

::

    SIGNOFF FAIL sve_slice (not signed off): 22 passed; failed: mutants, ir,
    clocks, exceptions, record; open: electrical; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults

1  Results
----------

The verdict of each group is listed below.

===========  ===========  ==============================================================
Group        Verdict      Figure or first failing item
===========  ===========  ==============================================================
lock         pass         2 of 2
design       pass         14 of 14
bench        pass         16 of 16, through the top's bench at each slice
coverage     pass         4 of 4, one point excluded with its reason
mutants      fail         22 of 30 caught (85% needed); the control draw passed
gatesim      pass         24 of 24, on the synthesized and the final netlist
size         pass         2 of 2
equiv        pass         6 of 6, with scan held off
rtl          pass         7 of 7; one compare point rests on 20,000 random cycles
structure    pass         7 of 7, with the six unread DRAM tag bits listed
crossings    pass         5 of 5
placement    pass         4 of 4
macros       pass         15 of 15
grid         pass         7 of 7
routing      pass         6 of 6
power        pass         3 of 3 (estimate: the SRAMs' power is the stated figure)
ir           fail         0.783% (VDD) and 0.863% (VSS), at most 0.6%
drc          pass         3 of 3, on 89 of 441 windows
lvs          pass         7 of 7
corners      pass         14 of 14
parasitics   pass         3 of 3
slack        pass         57 of 57
clocks       fail         12 of 15: clock pin slew 67.92 ps at TT (at most 60) at 176 pins
electrical   open         18 of 19: the port buffer of mbist_en, listed as pending
sdc          pass         30 of 30
constrained  pass         26 of 26
exceptions   fail         2 of 3: two exceptions said to match no path (see below)
record       error        no row for sve_slice in runs/signoff.csv
===========  ===========  ==============================================================

The figures of the bench in this run were 1.0 host requests per cycle, 0.697
lines per cycle in one slice, 0.62 DRAM requests per cycle in the worst-load
window and a hit latency of 7 cycles.

2  Causes and fixes
-------------------

IR drop. Most of the drop is along the cell rails between M5 straps 5.4 um
apart::

    fail drop/VDD: 0.78302 % (at most 0.6), 4.93 mV at hold44490 (168.183, 60.21)
    fail drop/VSS: 0.86333 % (at most 0.6), 5.44 mV at hold18951 (168.183, 60.48)

Slice route 6 places the M5 straps at 2.7 um.

Clock slew. The tree was built for 55 ps at SS, which stays under 60 ps at
TT before routing but not on the extracted wires of the longest leaves::

    fail slew/func/TT: 67.92 ps (at most 60), u_dram_arbiter.response_data[73]$_DFF_P_/CLK; 176 of 30053 pins over

The port register moves of slice route 6 change these leaves, and its
clock group was run again (section 3).

Mutants. The slice's own draw of 30 mutants left eight survivors, in the
index pipeline's dirty bit, a clock gate's clock, the reset synchronizer
and its bypass, a miss handler tag bit, the miss free vector and two SRAM
write addresses. Stronger checks in three existing runs catch survivors 7,
16 and 17 when each is applied by hand: a line fetched back clean from its
bucket and rewritten after an open (test=index), an initialization in test
mode with ``core_clk`` still running (test=mbist), and the DRAM response
ready held low until the fifth rising edge after ``core_rst_n`` rises (every
run). These checks have not landed yet, because the top's bench then took
40.6 s against the 40 s that the bench is held to. The other five change
nothing visible at the ports. The clock inverted at one read-queue clock
gate only makes a free place load half a cycle early in a zero-delay
simulation. Bit 20 of the DRAM tag is never read. A miss handler of 31
entries in place of 32 only changes a miss rate that no requirement bounds.
The dirty and pseudo-LRU bits of one set are written by insertions before
any is read, because initialization invalidates every way. With the three,
25 of 30 would be caught, one short of the 26 required.

Exceptions. The check names the reset's two exceptions at lines 195 and 196
of ``constraints/sve_slice.sdc`` as matching no path::

    fail paths: 2 of 13 exceptions match no path in any mode: set_max_delay at
    constraints/sve_slice.sdc:195, set_false_path at constraints/sve_slice.sdc:196

The file was changed while the run went on (the DRAM budgets of commit
4f8153c, one comment line shorter), and the run's audit, which read the
changed file, records both exceptions at their new lines 194 and 195 as
covering two paths each, the recovery and removal checks of ``rst_n`` at the
reset synchronizer's clears (recovery slack 0.416 ns)::

    covers  set_max_delay   /work/main/constraints/sve_slice.sdc:194  2
    covers  set_false_path  /work/main/constraints/sve_slice.sdc:195  2

The item is therefore an effect of that change, not of the constraints, and
the groups that ran after it (clocks, sdc, constrained, exceptions) read the
DRAM budgets of 430 and 450 ps against a layout repaired for 400 and 420 ps.
The next whole run is to be made with the files left alone.

Record. ``runs/signoff.csv`` holds no row for the slice yet. A run with
``--record`` writes it.

3  Not judged here
------------------

The run judged slice route 5. The layout fixes of slice route 6 (IR straps,
port cells, scan order) were judged by ``--only`` runs, recorded in
`slice-route-6`_. A whole run of slice route 6 was not made in this
session.

.. _slice-route-6: slice-route-6.rst
