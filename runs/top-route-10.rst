.. ============================================================================
.. top-route-10.rst : M7 straps every 2.7 um over the slices
.. ============================================================================

Top route 10
============

The locked IR limit of the top is now 1.44% at 1.0 times the power of the
worst-load window, and each slice draws its own run's power there. An
estimate with the router's grid analysis (``flow/top/ir_estimate.tcl``, on
top route 8 in OpenROAD, the top's instances at top sign-off 3's workload
power and each slice at 80.7 mW) placed the worst drop at the centre of
each slice, where the analysis feeds the slice's current into its M6
straps::

    core grid M7 every 10.8 um      VDD 1.79 %   VSS 1.90 %   at u_slice0 (103.464, 106.197)
    slice grid M7 every 5.4 um      VDD 1.13 %   VSS 1.19 %
    slice grid M7 every 2.7 um      VDD 1.06 %   VSS 1.14 %

The same estimate on top route 8 with each slice at 72.9 mW read 1.63% and
1.77%, against 1.593% and 1.719% from top sign-off 3, so it reads about 3%
high. This run builds the top with the repaired slice (slice route 8) and
M7 straps every 2.7 um over the slices, a VDD and VSS pair astride each
slice's centre line, at commit 4343a8a.

1  Result
---------

Global routing stopped::

    M7             3557522        229832            6.46%             0 /  3 / 57
    Total         20417047       3823678           18.73%            13 / 10 / 2753
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The straps took a quarter of the top's M7 capacity (4.76 million tracks on
top route 9, 3.56 million here). The overflow lay on M2, M4 and M6 in the
band at the notch's inner corner, 350 to 400 um across and 200 to 300 um
up, where the east-pair buses turn, away from the new straps. How the lost
M7 tracks moved traffic there was not traced. Top route 11 puts the straps
every 5.4 um, which routed. The run stopped at global routing, so it has no
routed picture.
