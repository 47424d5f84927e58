.. ============================================================================
.. top-signoff-1.rst : first whole sign-off run of the top
.. ============================================================================

Top sign-off 1
==============

The whole sign-off run of the top, ``signoff run signoff/sve_top.toml -j 4
--record``, was started on build A of top route 4 over build A of slice
route 6 (the slice synthesized before its DRAM budgets changed), at commit
e97d69f. Its three timing audits (one for each mode) had not ended when it
was stopped after 1 h 45 min, so that CI could be run on a clean clone
beside it with the memory it needs. DRC, the clock, constraint and exception
groups and the record did not report. The slice's run took 71 to 85 minutes
for each audit over 2,487 ports; the top has 6,664.

The testbench files in the working tree held changes under development while
the run went on, so its bench, coverage, mutant and gate simulation groups
judged a bench that is not the committed one (all four stopped on one of its
new checks in ``test=mbist``). Bench and gate simulation were run again on
the committed bench (section 2).

1  Results
----------

The verdict of each group that reported is listed below.

===========  ===========  ==============================================================
Group        Verdict      Figure or first failing item
===========  ===========  ==============================================================
lock         pass         2 of 2
design       pass         14 of 14
size         pass         2 of 2
equiv        pass         6 of 6, with scan held off
rtl          pass         6 of 6
structure    fail         22 unread APB write data bits not listed (now listed)
crossings    fail         506 crossings in func with no entry (now listed)
placement    error        check_placement stopped inside the command (a ``tool:`` row)
grid         pass         7 of 7
macros       pass         15 of 15
lvs          pass         7 of 7
corners      pass         14 of 14
parasitics   pass         3 of 3
power        pass         4 of 4 (estimate: SRAMs and slices at their stated power)
ir           fail         4.87% (VDD) and 5.06% (VSS), at most 1.8%
slack        fail         55 of 57: setup -21.6 ps at SS, hold -1.3 ps at FF
electrical   fail         10 of 19: slew at 29 pins; every port now has its buffer
bench        see text     stopped on a check of the uncommitted bench
coverage     see text     stopped on the same check
mutants      see text     stopped on the same check
gatesim      see text     22 of 24, the two runs of that check failing
routing      pass         6 of 6
drc          none         stopped before its verdict
clocks       none         stopped in the timing audits
===========  ===========  ==============================================================

2  Causes
---------

Structure and crossings. No register field takes bits 7 to 5 or 31 to 13 of
the APB write data, so synthesis keeps no flop for them. The crossings are
the APB handshake (``sve_sync`` on the request, the acknowledge and the
interrupt), the command and response that it qualifies, the two resets into
their synchronizers, and the scan pins, which are idle in func. The top's
configuration now lists both (commit 51a6c03); they have not been run
again.

Placement. The command's ``check_placement`` stops with an internal range
error on this layout::

    RESULT 1 vector::_M_range_check: __n (which is 881) >= this->size() (which is 838)

The same check, in the same program, passes top route 3, whose rows all
stand above the slices. Top route 4 also has the 16 rows of the strip under
the slices, so its rows stand at two heights with none between. The layout
flow's own ``check_placement``, after the tree and after each detailed
placement, reports the layout legal, and stands in. The item is listed as a
fault of the command in ``signoff/pending``.

IR drop. The worst drop is at the staging SRAMs by the notch::

    fail drop/VDD: 4.8719 % (at most 1.8), 30.7 mV at u_host_egress.u_staging_high.u_macro (343.865, 416.592)
    fail drop/VSS: 5.0608 % (at most 1.8), 31.9 mV at u_host_egress.u_staging_high.u_macro (343.865, 416.208)

Each takes 5.5 mW at full rate, fed through the core grid's M5 straps, which
stand 10.8 um apart, about three pairs over the 33.25 um macro, and the
nearest bumps stop at the notch. A macro grid with its own denser M5 and M6
straps over the SRAMs is the next step.

Slack. Setup and hold both end at the staging SRAMs' pins from
``host_rsp_ready``, as in top route 4::

    fail setup/func/SS: -0.021612 ns (at least 0), host_rsp_ready to u_host_egress.u_staging_low.u_macro/we_in; 14 of 45276 endpoints miss
    fail hold/func/FF: -0.001321 ns (at least 0), host_rsp_ready to u_host_egress.u_staging_high.u_macro/addr_in[5]; 2 of 45787 endpoints miss

Electrical. Every port now has a buffer (4,437 ports failed that rule on top
route 3). The slews over the limit are all inputs of the scan enable tree's
middle level, whose nets the leaf span rule of the tree does not bound::

    fail slew/func/SS: 29 pins over; worst scan_enable_tree_1_43/A 0.6914 ns (at most 0.32)

Bench and gate simulation on the committed bench. ``signoff run
signoff/sve_top.toml --only bench,gatesim`` from a clean clone of commit
2f6d886, on the same layout, passed both groups::

    PASS  bench        17 of 17 items passed, 443 s
    PASS  gatesim      24 of 24 items passed, 707 s

Every run of the bench, the memory-test runs with and without an injected
macro fault among them, passes on the synthesized and on the final netlist
of the top, from three random starts and from all ones. The slices are
simulated as their RTL there, as the command does for a hardened block.
Coverage and mutants were not run again on the committed bench in this
session; both passed in CI at commit d352786 and run in CI at every landing.
