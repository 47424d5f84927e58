.. ============================================================================
.. top-signoff-2.rst : whole sign-off run of the top on top route 4
.. ============================================================================

Top sign-off 2
==============

The whole sign-off run of the top, ``signoff run signoff/sve_top.toml -j 5
--record``, was made from a clean clone of commit 7b7650b on build B of top
route 4 (`top-route-4`_) over build B of slice route 6, the layout that a
clean clone of the flow builds. It took 4 h 26 min (29.7 GB at most), most of it in the three
timing audits over the top's 6,664 ports, and reached its verdict::

    SIGNOFF FAIL sve_top (not signed off): 22 passed; failed: slack, clocks, constrained, levels;
    open: placement, ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are the top's rows of ``runs/signoff.csv``, which the command
wrote (``--record``).

A first start of the same run with ``-j 8`` was killed by the machine's
memory limit within five minutes (a mutant synthesis of 14 GB and the
command's own 14.5 GB beside eight timing sessions); ``-j 5`` stayed under
about 30 GB.

1  Results
----------

===========  ===========  ==============================================================
Group        Verdict      Figure or first failing item
===========  ===========  ==============================================================
lock         pass         2 of 2
size         pass         2 of 2
structure    pass         7 of 7 (22 unread APB write data bits listed)
design       pass         14 of 14
placement    open         legal: the command's check_placement stops inside (a ``tool:`` row)
equiv        pass         6 of 6, with scan held off
grid         pass         7 of 7
crossings    pass         10 of 10
rtl          pass         6 of 6
bench        pass         17 of 17
coverage     pass         8 of 8 (lines 99.6%, branches 99.5% by the design's own bench)
macros       pass         15 of 15
parasitics   pass         3 of 3
electrical   open         slew at 32 scan enable tree pins, up to 0.90 ns (limit 0.32)
slack        fail         setup -23.1 ps at SS; the pending hold row had nothing under it
corners      pass         14 of 14
gatesim      pass         24 of 24
power        pass         4 of 4
lvs          pass         7 of 7
ir           open         4.95% (VDD) and 5.12% (VSS) at the staging SRAMs, at most 1.8%
routing      pass         6 of 6
mutants      pass         2 of 2
drc          pass         3 of 3
exceptions   pass         3 of 3
clocks       fail         clock pin slew at TT: 136.93 ps at 44 of 20,048 pins (limit 60 ps)
sdc          pass         31 of 31
constrained  fail         shift_clk_out has no output delay in func
levels       fail         slice route 6's GDS has no whole run of the slice
goals        pass         1 of 1
faults       n/a          no fault listed
record       n/a          20 figures written to runs/signoff.csv
===========  ===========  ==============================================================

2  Causes
---------

Placement. The command's ``check_placement`` stops again with::

    RESULT 1 vector::_M_range_check: __n (which is 881) >= this->size() (which is 838)

Run on the same database with rows added at every height in one channel
between the slices, the same command reports no violation, so it reads
rows as if one stood at every height of the die. The layout flow's
``check_placement`` stands in; the item stays a ``tool:`` row.

Slack. Hold is met in every mode and corner (+6.4 ps at FF). Setup misses
at the four ``dram_req_ready`` inputs into the slices::

    fail setup/func/SS: -0.023129 ns (at least 0), dram0_req_ready to u_slice0/dram_req_ready; 5 of 45276 endpoints miss, by 0.06045 ns in all

The slice's view puts a setup arc of 103 ps at that pin. Against the same
reference register, the slices' DRAM outputs keep +93 ps or more and their
outputs into the top's response queues +2.5 ps, so no shift of the slice
clock pins clears both sides. The flow's own report of this layout read
-7.6 ps at the DRAM outputs instead: sign-off's port audit and the flow's
report differ there by about 100 ps, and sign-off rules.

Electrical. The inputs of the scan enable tree's middle level, whose nets
cross the top's region::

    fail slew/func/SS: 32 pins over; worst scan_enable_tree_1_47/A 0.8972 ns (at most 0.32)

Top route 5 leaves those levels to the slew repair, and passes every
electrical item (`top-route-5`_).

IR drop. At the staging SRAMs by the notch::

    fail drop/VDD: 4.9489 % (at most 1.8), 31.2 mV at u_host_egress.u_staging_high.u_macro (343.001, 416.592)
    fail drop/VSS: 5.1189 % (at most 1.8), 32.2 mV at u_host_egress.u_staging_high.u_macro (343.001, 416.208)

Their current ran up to 34 um along the M7 straps between M8 rows 50 um
apart. Top routes 5 and 6 give the SRAMs straps of their own and M8 pairs
every 10 um (1.85% and 2.28% on top route 6).

Clocks. The clock pin slew at TT misses at 44 of the top's 20,048 clock
pins::

    fail slew/func/TT: 136.93 ps (at most 60), u_host_ingress.request_data[449]$_DFF_P_/CLK; 44 of 20048 pins over

The slice missed the same limit at 176 pins (slice sign-off 2). The cause
has not been traced yet; top routes 5 and 6 were not judged for it.

Constrained. ``shift_clk_out`` carries shift_clk0 to the tester in the test
modes, where the SDC makes it a forwarded clock. In func it is held low
while ``test_mode`` is 0, but the SDC gives it no output delay, so the
command counts it as unconstrained::

    fail output_delay/func: 1 outputs have no set_output_delay: shift_clk_out
    fail endpoints/func: 1 endpoints are unconstrained: shift_clk_out

Levels. The top merges the GDS of slice route 6, which no whole run of the
slice has judged yet (slice sign-off 2 judged slice route 5).

DRC. The whole deck passes on the merged GDS with the slices' GDS in it.

.. _top-route-4: top-route-4.rst
.. _top-route-5: top-route-5.rst
