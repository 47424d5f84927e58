.. ============================================================================
.. slice-signoff-1.rst : first whole sign-off runs of the slice
.. ============================================================================

Slice sign-off 1
================

The whole sign-off command was run twice on the routed slice, ``signoff run
signoff/sve_slice.toml`` with three workers (two in the first attempt), while
other layout and simulation jobs shared the machine. Neither attempt reached
its verdict. Both times the machine's memory ran out and the command itself
was ended, after 35 minutes in the first attempt and 40 in the second, when
its own process held 21 GB. Every group that had reported by then is listed
below.

The first attempt judged the routed slice of slice route 3 (commit 930001a's
database, RTL of 905dcc0). The second judged slice route 5 (commit d3205e7),
which differs from it only in the scan enable tree's net names, the DRAM
inputs' hold margin and the repair after routing.

Results
-------

The verdict of each group that reported is given below.

===========  ==========================  ==========================
Group        Attempt 1 (route 3)         Attempt 2 (route 5)
===========  ==========================  ==========================
lock         pass                        pass
design       pass, 14 of 14              pass, 14 of 14
size         pass                        pass
placement    pass                        pass
grid         pass                        pass
lvs          pass                        pass
equiv        error                       pass, 6 of 6
rtl          error                       not reported
structure    error                       fail, 5 of 6
crossings    error                       fail, 3 of 4
power, ir    error                       not reported
antenna      N/A (no antenna rules)      N/A (no antenna rules)
===========  ==========================  ==========================

Cause and fix
-------------

In attempt 1 every check that reads the final netlist stopped with the same
error. The scan enable tree gave each buffer and its output net one name,
which a netlist cannot hold::

    ERROR: Cannot add cell `\scan_enable_tree_0_0' because a signal with
    the same name was already created

The tree now names each net ``scan_enable_tree_L_N_net`` (commit fd93f70),
and attempt 2 read the netlist and proved it equal to the RTL.

Attempt 2 failed two items, both now listed in the slice's sign-off
configuration (commits 92387e5 and bb21b08)::

    fail unread_input: 6 unread inputs not listed under [[allow]]
         what = "unread_input": dram_rsp_tag[16], dram_rsp_tag[17], ...
    fail unlisted/func: 2 crossings with no [[crossing]] entry:
         rst_n (asynchronous) to u_reset_sync.second_stage (core_clk)

Bits 21 to 16 of every DRAM tag that the slice issues are zero, and the
memory returns tags unchanged, so they are read nowhere. The reset enters
the slice's own synchronizer, which the entry now names.

Not judged
----------

Bench, gate simulation, coverage, mutants, timing, clocks, electrical,
routing, macros, power, IR, DRC and the project figures were not reported
by either attempt. The slice has 137,580 cells after routing, well past the
110,000 synthesized cells at which a whole run is known to fit this machine,
and a separate run of the clock group alone (slice route 3) had not ended
after 100 minutes. The slack and electrical groups were judged on their own
(slice route 5): slack passes, and electrical misses the port buffer of
``mbist_en``. A whole run needs the machine to itself, and likely a smaller
slice (fewer hold buffers, see slice route 5).
