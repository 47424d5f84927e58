.. ============================================================================
.. top-route-5.rst : SRAM straps, denser M8 and the scan enable tree
.. ============================================================================

Top route 5
===========

Top sign-off 2 (`top-signoff-2`_) judged top route 4 and found, besides its
setup misses, a static drop of 4.95% (VDD) and 5.12% (VSS) against 1.8% at
the staging SRAMs, and 32 scan enable tree inputs over the 0.32 ns slew
limit, up to 0.90 ns. This run takes the top from its floorplan to GDS with
the flow of commit f11f3e6, on the top netlist and the slice route 6 views
of build B, in a build folder of its own (``make -f flow/flow.mk
BUILD_DIR=... floorplan-top place-top cts-top groute-top droute-top
final-top gds-top``). The changes:

- Each SRAM has a macro grid of its own: M5 straps every 2.16 um over its
  M4 supply bars, M6 straps every 4.32 um, met by the core grid's M7 straps.
  The macro grid has no halo, so that the core grid's straps reach the
  rails beside the SRAM.
- Between the bump rows, M8 pairs stand every 10 um instead of 50 um.
  With M8 only under the bumps, the current into the staging SRAMs ran up
  to 34 um along M7 straps of 0.74 ohm/um.
- The scan enable tree keeps its leaf level out of later repairs, and
  leaves its upper levels, whose nets cross the top's region, to the slew
  repair (``SCAN_ENABLE_KEEP_LEVELS = 1``). The slice keeps its whole tree.

.. image:: top-route-5.png

1  Trials
---------

The SRAM straps and the scan enable change were first built alone, on the
same inputs. ``signoff run signoff/sve_top.toml --only ir,electrical`` on
that layout passed every electrical item (the slew limit held at every
scan enable pin), and moved the drop without bringing it down enough::

    fail drop/VDD: 3.7187 % (at most 1.8), 23.4 mV at u_host_egress.u_staging_low.u_macro (343.001, 364.752)
    fail drop/VSS: 5.914 % (at most 1.8), 37.3 mV at u_host_egress.u_staging_high.u_macro (343.001, 416.208)

The stock M7 straps between the M8 rows carried the current, hence the
denser M8 of the final run.

A lead of 95 ps at the slice clock pins (``SLICE_CLOCK_LEAD``, 40 ps
otherwise) was tried against top sign-off 2's setup misses at the DRAM
inputs. It is not kept: the slices' outputs into the top's response queues
had only +2.5 ps at sign-off on top route 4, and would lose what the DRAM
inputs gain. The flow's own report then read -63.4 ps at the DRAM outputs.

2  Results
----------

From the run's ``6_final_summary.txt``::

    setup_wns_slow_ps    -56.8    hold_wns_slow_ps    22.4    setup_tns_slow_ps  -225.4
    setup_wns_fast_ps    194.3    hold_wns_fast_ps     5.9    router violations     0
    shift_phase_spread_ps 43.4    design_area_um2  185578.5

The routed netlist is equivalent to the RTL with scan held off (the flow's
equivalence step, exit 0).

Sign-off, by groups (``--only ir`` and ``--only slack,electrical``, each in
an output folder of its own)::

    fail drop/VDD: 2.029 % (at most 1.8), 12.8 mV at rebuffer21309 (388.746, 330.75)
    fail drop/VSS: 2.3084 % (at most 1.8), 14.5 mV at output4708 (551.286, 0)
    FAIL  electrical   19 of 20 items passed: only the pending row of the scan enable slew is left, with nothing under it
    fail setup/func/SS: -0.052126 ns (at least 0), dram1_req_ready to u_slice1/dram_req_ready; 4 of 45276 endpoints miss
    figures: period_ns=0.952 setup_slack_ns=-0.052126 hold_slack_ns=0.003122

The drop at the staging SRAMs is gone. The worst points left are a cell
beside the notch, where the rails end 10.8 um from the last M5 strap, and
the buffer strip's lowest row, whose rail lies on the die's edge (section 3).

The project's own checks (``make own-checks`` over this build and slice
route 6 of build B)::

    pass  scan shift, reset state, shift phases (2.463 to 2.545 ns at SS), partitions
    FAIL  func slow: setup met flat (-0.037 ns); every hold met flat (+0.004 ns at FF in func)
    FAIL  top: hold buffers 10.12% of cell area, under 7%      (overall 5.48%)
    FAIL  top VSS: 3.176% at the shift load, at most 1.8%       (top VDD 0.567%)

3  Causes and open items
------------------------

Setup. The four misses are the ``dram_req_ready`` inputs, whose setup arc at
the slice pin is 103 ps::

    dram0_req_ready (in)  arrival 1225.8   u_slice0/core_clk 1272.1  library setup time -103.0   slack -56.8 (flow, SS)

At sign-off the other DRAM inputs keep +3.5 ps or more, the slices' outputs into the
top +10 ps, so no shift of the slice clocks clears all of them; the slice's
own path from ``dram_req_ready`` needs about 50 ps. The top's tree came out
later than on top route 4 (registers at 739.9 ps at the tree step, 677.2 ps
on trial 1 with the same constraints), and the slice pins were balanced to
it with the tolerance of 15 ps left on the early side.

Shift IR. The VSS drop in shift sits at y = 0, in the strip's lowest row:
that rail lies on the die's edge, where the DRAM pins on M5 keep the M5
straps away, so it has no via to the grid in the whole strip. At full rate
the command's VSS figure (2.31%) is at the same place. Top route 6 keeps
that row free of cells and halves the M5 strap pitch.

Hold buffers. 10.12% of the top's cell area, against 7%.

.. _top-signoff-2: top-signoff-2.rst
