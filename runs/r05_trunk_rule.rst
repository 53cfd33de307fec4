Run r05: detailed routing without the trunk rule
================================================

Run r05 routes the clock-tree database of r03 again, with one change: the
116 trunk nets keep the default routing rule instead of double width and
double spacing. Everything else is as in r04, on 8 threads.

Cause
-----

ASAP7 marks M2 to M7 as RECTONLY, so every shape of one net on such a layer
must be a rectangle. A trunk wire of twice the width meets each via and each
buffer pin of normal width in an L or T shape, and the router flags each
junction. In r04 these markers stayed near 800 after three passes while the
other classes fell. A third variant, with double spacing only, was started
beside r05 and stopped in its first pass, at 60% after 14 minutes against
r05's whole pass in 12.

Result
------

Global routing again had no overflow (``logs/5_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              283153        146754           51.83%             0 /  0 /  0
    M3              458266        164431           35.88%             0 /  0 /  0
    M4              384775        121223           31.50%             0 /  0 /  0
    M5              439623         39158            8.91%             0 /  0 /  0
    M6              311652         55728           17.88%             0 /  0 /  0
    M7              337721          1208            0.36%             0 /  0 /  0

Detailed routing converged in nine passes and 29 minutes. The first pass left
no rect-only marker::

    [INFO DRT-0199]   Number of violations = 11784.
    [INFO DRT-0199]   Number of violations = 1315.
    [INFO DRT-0199]   Number of violations = 726.
    [INFO DRT-0199]   Number of violations = 17.
    ...
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (trunk at 2x width and spacing)
     - r05 (default rule)
   * - violations after pass 1
     - 15,180 (Rect Only 1,750)
     - 11,784 (Rect Only 0)
   * - violations after pass 2
     - 3,140
     - 1,315
   * - time of pass 1 and pass 2
     - 25 and 36 minutes
     - 12 and 10 minutes
   * - final
     - not reached (2,384 after pass 3)
     - 0 after pass 9

Timing on the routed database, with parasitics from OpenRCX
(``reports/5_route_timing.txt``): setup +33.9 ps in ``clk`` at SS, hold
+6.1 ps at SS and +2.45 ps at FF. Hold lost about 12 ps from global route to
extraction, so the flow's 15 ps hold margin is nearly used up.

Run r05 was made on the RTL before the R15 fix and serves only to settle the
routing rule. Run r06 repeats the flow from synthesis with the fix.
