.. ============================================================================
.. slice-route-5.rst : DRAM input hold margin and repair after routing
.. ============================================================================

Slice route 5
=============

The top's first routes missed hold at its DRAM input ports by 38.3 ps at FF
and 62.9 ps at SS. The top passes these inputs from its pins straight into
the slices, and the slice's DRAM response registers are clocked up to 60 ps
after the mean arrival that the slice's port budgets count from. The slice
constraints now let the DRAM inputs change 50 ps before that arrival, so the
slice's own hold repair adds the delay that the top lacks. The slice was
taken from the floorplan to GDS on the RTL of commit 905dcc0 by ``make -f
flow/flow.mk floorplan-slice place-slice route-slice abstract-slice``.

.. image:: slice-route-5.png

Cause and fix after routing
---------------------------

After detailed routing one scan input path missed hold at FF by 1.0 ps, from
``scan_in[53]`` into ``u_index_cache.sweep_row[16]``, although global routing
had left every end at least 5.8 ps. Short shift paths lose a few ps between
the global-route estimate and the extracted wires (run `slice-route-4`_). The
flow now repairs hold and setup once more on the extracted wires, after
detailed routing, and buffers only the ends that miss. The lines below are
from ``6_final_timing.rpt`` after that repair.

.. _slice-route-4: slice-route-4.rst

::

    slow  setup wns     17.0 tns        0.0   hold wns      8.6 tns        0.0
    fast  setup wns    157.4 tns        0.0   hold wns      1.9 tns        0.0
    cells 137580  area 21413.0 um2  slvt 0 (0.00%)  hold buffers 17613 (6.76% of area)
    u_dram_arbiter.response_data[139]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  245.48  247.65    2.17 (MET)

The table below compares the routed slice with run `slice-route-3`_, both on
the same RTL.

.. _slice-route-3: slice-route-3.rst

===========================  ==================  ==================
Figure                       Run 3               Run 5
===========================  ==================  ==================
DRAM input hold budget       0 ps                -50 ps
Repair after routing         none                hold and setup
Setup WNS at SS              +13.5 ps            +17.0 ps
Hold WNS at FF               +4.5 ps             +1.9 ps
Hold buffers                 6.25% of area       6.76% of area
Router violations            0                   0
Design area                  27,851 um2          27,824 um2
Equivalence with the RTL     proved              proved
===========================  ==================  ==================

Sign-off
--------

``signoff run signoff/sve_slice.toml --only slack,electrical`` passed slack
(57 items), with setup slack of +46.5 ps in func at SS and hold slack of
+2.1 ps at FF, and failed one electrical item:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: mbist_en

The timing repair that ends placement rebuilt the cone behind that input's
buffer into ``remap16164``, an AND2 that the port now drives directly. Run 3,
on the same RTL with the earlier DRAM budget, kept the buffer. The miss stands
in ``signoff/pending``.

Open
----

Port buffers are not held through the repairs, so any of them can rebuild a
port's buffer into logic, as here.

The hold buffers stand at 6.76% of the cell area, under the 7% limit with
little room, and the hold slack inside the slice is below the 4 to 6 ps that
flat timing is expected to take from it. Both are spent on the scan shift
paths, whose hold follows the spread of the tree between chain neighbours.
Reordering the chains along the built tree would free most of it.
