.. ============================================================================
.. runs.rst : table of the layout runs
.. ============================================================================

Runs
====

Each layout run that decided something is listed below, with its record. At
placement the slack is the setup slack over every path group at SS after the
timing repair that ends placement, with SLVT barred and ideal clocks. From the
clock tree on, setup is taken at SS and hold at FF with the built tree, and a
routed run gives both from its extracted parasitics. Overflow and DRC count
only after routing. Area is the design area of the level, the top's with its
four slices counted.

``signoff.csv`` beside this table is written by the sign-off command's
``--record`` option at the end of each whole run, one row for each figure.

=====================  ===========  =========  =========  =====  ========  =====  ===========
Run                    Stage        WNS (ps)   TNS (ns)   Hold   Overflow  DRC    Area (um2)
=====================  ===========  =========  =========  =====  ========  =====  ===========
`slice-place-1`_       placement    -65.6      -1.38      n/a    n/a       n/a    25,755
`top-place-1`_         placement    -2846      -25.6      n/a    n/a       n/a    180,860
`slice-place-2`_       placement    0          0          n/a    n/a       n/a    25,680
`top-place-2`_         placement    -99.3      -5.48      n/a    n/a       n/a    183,391
`top-place-3`_         placement    0          0          n/a    n/a       n/a    181,575
`slice-route-1`_       clock tree   -113.5     -49.3      -4.6   n/a       n/a    28,177
`slice-route-2`_       GDS          23.0       0          5.1    0         0      27,306
`slice-route-3`_       GDS          13.5       0          4.5    0         0      27,851
`slice-route-4`_       GDS          21.4       0          2.2    0         0      27,977
`slice-route-5`_       GDS          17.0       0          1.9    0         0      27,824
`slice-signoff-1`_     sign-off     stopped    n/a        n/a    n/a       n/a    27,824
`top-route-1`_         GDS          7.9        0          -29.0  0         0      184,282
`top-route-2`_         GDS          8.3        0          -38.3  0         0      186,843
`top-route-3`_         GDS          -9.0       -0.02      -36.3  0         0      186,713
`slice-signoff-2`_     sign-off     see run    n/a        n/a    n/a       n/a    27,824
`slice-route-6`_       GDS          0.4        0          5.9    0         0      27,687
`top-route-4`_         GDS          -7.6       -0.01      3.8    0         0      185,580
`top-signoff-1`_       sign-off     stopped    n/a        n/a    n/a       n/a    185,849
`top-signoff-2`_       sign-off     -23.1      n/a        6.4    n/a       0      185,580
`top-route-5`_         GDS          -56.8      -0.23      5.9    0         0      185,579
`top-route-6`_         GDS          -39.9      -13.72     0.1    0         0      185,843
`slice-route-7`_       GDS          3.3        0          5.1    0         0      27,460
`slice-signoff-3`_     sign-off     see run    n/a        n/a    n/a       0      27,460
`top-route-7`_         GDS          1.3        0          5.5    0         0      185,046
`top-route-8`_         GDS          0.8        0          6.5    0         0      185,496
`slice-signoff-4`_     sign-off     4.0        0          4.6    n/a       0      27,460
`top-signoff-3`_       sign-off     25.5       0          7.3    n/a       0      185,496
`make-signoff-1`_      sign-off     25.5       0          7.3    n/a       0      185,496
`slice-route-8`_       GDS          1.6        0          0.1    0         0      27,757
`top-route-9`_         GDS          5.4        0          0.1    0         0      185,513
`top-route-10`_        routing      n/a        n/a        n/a    2,753     n/a    n/a
`top-route-11`_        GDS          1.3        0          -5.5   0         0      185,460
`slice-signoff-5`_     sign-off     -7.3       -0.03      -0.9   n/a       n/a    27,757
`slice-route-9`_       GDS          0.8        0          4.5    0         0      27,818
`top-route-12`_        GDS          2.7        0          -7.9   0         0      185,712
`slice-route-10`_      GDS          13.0       0          3.9    0         0      27,594
`top-route-13`_        GDS          19.5       0          5.8    0         0      185,926
`slice-signoff-6`_     sign-off     19.3       0          1.4    n/a       0      27,594
`top-signoff-4`_       sign-off     14.5       0          6.1    n/a       0      185,926
`top-route-14`_        GDS          18.6       0          4.0    0         0      185,617
`slice-signoff-7`_     sign-off     19.3       0          1.4    n/a       0      27,594
`top-signoff-5`_       sign-off     17.8       0          5.4    n/a       0      185,617
`make-signoff-2`_      sign-off     17.8       0          5.4    n/a       0      185,617
=====================  ===========  =========  =========  =====  ========  =====  ===========

.. _slice-place-1: slice-place-1.rst
.. _top-place-1: top-place-1.rst
.. _slice-place-2: slice-place-2.rst
.. _top-place-2: top-place-2.rst
.. _top-place-3: top-place-3.rst
.. _slice-route-1: slice-route-1.rst
.. _slice-route-2: slice-route-2.rst
.. _slice-route-3: slice-route-3.rst
.. _slice-route-4: slice-route-4.rst
.. _slice-route-5: slice-route-5.rst
.. _slice-signoff-1: slice-signoff-1.rst
.. _top-route-1: top-route-1.rst
.. _top-route-2: top-route-2.rst
.. _top-route-3: top-route-3.rst
.. _slice-signoff-2: slice-signoff-2.rst
.. _slice-route-6: slice-route-6.rst
.. _top-route-4: top-route-4.rst
.. _top-signoff-1: top-signoff-1.rst
.. _top-signoff-2: top-signoff-2.rst
.. _top-route-5: top-route-5.rst
.. _top-route-6: top-route-6.rst
.. _slice-route-7: slice-route-7.rst
.. _slice-signoff-3: slice-signoff-3.rst
.. _top-route-7: top-route-7.rst
.. _top-route-8: top-route-8.rst
.. _slice-signoff-4: slice-signoff-4.rst
.. _top-signoff-3: top-signoff-3.rst
.. _make-signoff-1: make-signoff-1.rst
.. _slice-route-8: slice-route-8.rst
.. _top-route-9: top-route-9.rst
.. _top-route-10: top-route-10.rst
.. _top-route-11: top-route-11.rst
.. _slice-signoff-5: slice-signoff-5.rst
.. _slice-route-9: slice-route-9.rst
.. _top-route-12: top-route-12.rst
.. _slice-route-10: slice-route-10.rst
.. _top-route-13: top-route-13.rst
.. _slice-signoff-6: slice-signoff-6.rst
.. _top-signoff-4: top-signoff-4.rst
.. _top-route-14: top-route-14.rst
.. _slice-signoff-7: slice-signoff-7.rst
.. _top-signoff-5: top-signoff-5.rst
.. _make-signoff-2: make-signoff-2.rst
