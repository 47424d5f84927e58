.. ============================================================================
.. slice-signoff-3.rst : whole sign-off run of slice route 7
.. ============================================================================

Slice sign-off 3
================

The whole sign-off run of the slice, ``make judge-sve_slice`` (``signoff run
signoff/sve_slice.toml -j 5 --record``), was run on slice route 7 at commit
95788d1, with the files of the slice left unchanged until its verdict. It took
3 h 13 min, most of it in the three timing audits, and its own process held
about 24 GB at the largest reading. Its row in ``runs/signoff.csv`` was
written by ``--record``.

::

    SIGNOFF OPEN sve_slice (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

1  Results
----------

The verdict of each group is listed below.

===========  ===========  ==============================================================
Group        Verdict      Figure or first failing item
===========  ===========  ==============================================================
lock         pass         2 of 2
size         pass         2 of 2
placement    pass         4 of 4
structure    pass         7 of 7
grid         pass         7 of 7
design       pass         14 of 14
equiv        pass         6 of 6, with scan held off
crossings    pass         5 of 5
lvs          pass         7 of 7
macros       pass         15 of 15
coverage     pass         4 of 4
rtl          pass         7 of 7; one compare point rests on 20,000 random cycles
parasitics   pass         3 of 3
electrical   pass         19 of 19
slack        pass         57 of 57: setup +4.0 ps, hold +4.6 ps
corners      pass         14 of 14
bench        pass         16 of 16
power        pass         3 of 3 (72.9 mW)
ir           pass         2 of 2, within the slice's 0.6%
gatesim      pass         24 of 24
routing      pass         6 of 6
drc          pass         3 of 3
mutants      open         22 of 30 caught (85% needed), under its pending row
exceptions   pass         3 of 3
clocks       pass         15 of 15
constrained  pass         26 of 26
sdc          pass         30 of 30
===========  ===========  ==============================================================

The run's figures::

    figures: bench_host_requests_per_cycle=1 bench_worst_load_dram_requests_per_cycle=0.62 bench_slice_lines_per_cycle=0.697 bench_slice_first_writes_per_cycle=0.123 bench_hit_latency_cycles=7 synth_cells=1.0619e+05 die_area_um2=42015 cell_area_um2=21049 power_mw=72.907 period_ns=0.952 setup_slack_ns=0.004027 hold_slack_ns=0.004628

Against slice sign-off 2 (slice route 5), the IR drop (0.78% and 0.86%),
the clock pin slew at TT (67.92 ps at 176 pins), the exceptions item and the
record row no longer fail. Slice route 7's clock buffers beside the SRAMs
and its 40 ps tree gave the slew, and the M5 straps of slice route 6 the
drop.

2  Mutants
----------

The run judged the bench as it stood at its start, which caught 22 of 30::

    fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

Six later bench commits (3505b97 to 7f1edee) add the checks described in
their messages. Run with ``--only mutants`` on the bench of 7f1edee, the
slice's draw catches 26 of 30 (86.7%) and 18 of 20 in control, and the only
failing item is the pending row itself, which has nothing under it any
more. Survivor 18 (bit 20 of the index miss unit's skid tag) is caught by a
check in the memory model that bits 21 to 16 of every DRAM tag are zero.
That check rests on the tag forms of the slice's package, because the
interface leaves bits 23 to 16 unspecified (interface, section 6.2). The
four survivors left change nothing at the ports:

- 12: a read-queue clock gate clocked on the falling edge of ``core_clk``,
  so its registers load half a cycle early. Every register that reads them
  is clocked on the rising edge. A monitor of the gated clocks inside the
  design caught it, but the bench may not reach inside the design, and the
  design group refused it.
- 21: a miss handler of 31 entries in place of 32, which changes only a miss
  rate that no requirement bounds.
- 27 and 30: the reset of one set's replacement bits and of its dirty bits,
  which insertions write before any read, because initialization
  invalidates every way.

In bench runs on 7f1edee (``--only bench``) the simulations took 39.3 s for
the slice and 31.0 s for the top, against the 40 s that the command aims at,
on a loaded machine.

3  Not judged here
------------------

The six bench commits were not part of this run. With them the mutant group,
the only open one here, passes on its own, but no whole run of the slice has
been made on them, so the top's levels rule, which needs a passing slice run
on the same GDS, stays open.
