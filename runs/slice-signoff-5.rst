.. ============================================================================
.. slice-signoff-5.rst : whole run on slice route 8, stopped by memory
.. ============================================================================

Slice sign-off 5
================

The whole sign-off run of the slice (``signoff run signoff/sve_slice.toml
-j 4 --record``) on slice route 8, at commit 84985df, with the power taken
over the worst-load window of ``test=workload`` (15,612.8 to 17,516.8 ns).
It ran 72 minutes and was then ended by the machine's out-of-memory killer
(20 GB resident), while trial layouts of the next slice and top ran beside
it. It gave no verdict and wrote no row to ``signoff.csv``.

1  Groups that ended
--------------------

The groups below ended before the run was stopped::

    PASS  lock, size, placement, design, grid, structure, crossings, lvs, equiv,
          bench, coverage, power, rtl, parasitics, corners, macros, ir, gatesim
    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 10 pins over; worst fail_q[4]$_SDFF_PP0_/SE 0.5667 ns (at most 0.32)
    FAIL  slack        53 of 57 items passed
            fail setup/func/SS: -0.007348 ns (at least 0), dram_rsp_data[429] to
                 u_dram_arbiter.response_data[429]$_DFF_P_/D; 16 of 61130 endpoints miss
            fail hold/func/FF: -0.000878 ns (at least 0),
                 u_line_buffer.g_write_line[11].data[271]$_DFF_P_/QN to ...data[340]$_DFF_P_/SI

DRC, routing, clocks, mutants, the constraint groups and levels did not run.
The slice draws 85.7 mW over the window (the sum of the IR analysis's
instance powers), against 80.7 mW over the earlier window on slice route 7,
and drops 0.41% on VDD and on VSS against the slice's 0.48%.

2  Causes
---------

Slew. ``fail_q[4]``, an output register of the memory test port, stands at
the north edge (160.0, 196.6 um) on a scan enable leaf at (154.5, 30.0 um).
The enable tree is built after the last global placement, and the port
buffers placed after it moved the register to its pin, 170 um away. The
tree and its nets are kept from repair, so nothing mended the wire.

Setup. Slice route 8 mends hold on the DRAM responses, whose inputs may
change 50 ps before the mean clock arrival, with up to 13 buffers (about
470 ps at SS). At FF the clock of ``u_dram_arbiter.response_data`` arrives
63 ps after the reference register, at SS 6 ps before it. Its branch
takes a 75 um wire from a buffer 56 um above the south edge and two small
buffers, which scale less than the rest of the tree between the corners,
and the tree is balanced at SS. Sign-off's extraction reads
the buffered inputs 10 ps slower than the flow's (+2.5 ps there).

3  Next
-------

The scan enable tree is built after the port cells stand at their pins
(slice route 9). The DRAM response path needs the port registers' clock
within the plan's 30 ps of the mean at both corners; that is open.
