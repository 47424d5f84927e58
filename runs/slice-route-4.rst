.. ============================================================================
.. slice-route-4.rst : slice routed with a 10 ps hold margin
.. ============================================================================

Slice route 4
=============

Run `slice-route-3`_ ended with 4.5 ps of hold slack at FF in the flow and
3.1 ps in the sign-off command's timing, both on scan shift paths inside the
line buffer. Flat timing at the top is expected to read hold inside a block
4 to 6 ps worse, so the placement of run 3 was taken through the tree and
routing again with hold repaired 10 ps past zero instead of 5, by ``make -f
flow/flow.mk cts-slice grt-slice detail-route-slice check-route-slice
HOLD_SLACK_MARGIN=10`` on three threads, in a scratch build folder.

.. _slice-route-3: slice-route-3.rst

.. image:: slice-route-4.png

Result
------

At global routing the margin held (9.5 ps at FF). After detailed routing and
extraction the worst shift path again stood under 5 ps, because these short
Q to SI paths lose about 5 ps from the global-route estimate to the extracted
wires. An input path of the request data, whose register is clocked 35 ps
after the mean arrival that its budget counts from, fell to 2.2 ps. The table
below compares the two routed runs at FF, where the internal and input figures
come from a separate timing session on the final database.

===========================  ==================  ==================
Figure                       Run 3 (5 ps)        Run 4 (10 ps)
===========================  ==================  ==================
Hold at global route         +5.4 ps             +9.5 ps
Hold, register to register   +4.5 ps             +4.7 ps
Hold, input to register      +6.1 ps             +2.2 ps
Setup at SS                  +13.5 ps            +21.4 ps
Hold buffers                 6.25% of area       6.57% of area
===========================  ==================  ==================

Decision
--------

The 10 ps margin buys no hold on the routed slice and costs 0.3% of the cell
area in hold buffers, which stand near their 7% limit, so the flow keeps
5 ps. The hold that flat timing needs has to be repaired on the extracted
wires after detailed routing, which the flow does not do yet.
