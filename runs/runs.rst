Runs
====

Each row is one run of the flow that decided something. Timing is the flow's
own report at SS in mode ``func`` unless the row says otherwise, with
parasitics estimated from placement before routing. Hold is the worst of SS
and FF. Area is the standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01, 8 engines
     - f640fc0
     - placement
     - +40.6 (sign-off ``func`` constraints)
     - 0
     - +15.1
     - 0.37 (placer's estimate)
     - not routed
     - 55,192
     - 7,472
   * - r02, 6 engines
     - 890c2a0
     - placement
     - 0.0 (flow constraints)
     - 0
     - +15.1
     - 0.37 (placer's estimate)
     - not routed
     - 45,897
     - 6,211

   * - r03, 6 engines
     - ba796e0
     - clock tree
     - 0.0 (flow constraints; +58.8 in ``clk``)
     - 0
     - +14.7 (FF)
     - not routed
     - not routed
     - 50,271
     - 6,733
   * - r04, 6 engines
     - ba796e0
     - detailed routing, not finished
     - +16.1 at global route
     - 0
     - +14.4 (FF) at global route
     - 0
     - 2,384 after the third pass
     - 50,388 (r03 and 117 repair buffers)
     - not measured
   * - r05, trunk without its rule
     - e8482f7 flow on the RTL of 3681990
     - detailed routing, routed timing (OpenRCX)
     - +33.9
     - 0
     - +2.45 (FF)
     - 0
     - 0 after the ninth pass
     - 50,393
     - 6,746
   * - r06, R15 fix, whole sign-off
     - e8482f7
     - GDS, views, ``signoff`` (ir, sdc, constrained missed)
     - +60.5 (sign-off)
     - 0
     - +9.2 (FF, sign-off)
     - 0
     - 0
     - 50,544
     - 6,762
   * - r07, denser grid
     - ec1b4ca
     - GDS, views, ``signoff`` (electrical missed)
     - +29.7 (sign-off)
     - 0
     - +8.0 (FF, sign-off)
     - 0
     - 0
     - 50,707
     - 6,773
   * - r08, r07 through the ECO stage
     - e1bf9cd
     - GDS, views, ``signoff`` (SIGNOFF PASS)
     - +29.7 (sign-off)
     - 0
     - +8.0 (FF, sign-off)
     - 0
     - 0
     - 50,710
     - 6,774

   * - r09, units in their planned areas
     - 01a0053, then d4c170e for the ECO stage
     - ECO stage, route stopped (DRT-1231, then 39 and 23 violations)
     - +30.5 (routed, flow)
     - 0
     - +4.3 (FF, routed, flow)
     - 0
     - 23 in the ECO route
     - not measured
     - not measured
   * - r10, r09 without the fences
     - 01a0053 with the fences taken out
     - global route, stopped at the hold gate
     - +16.2 at global route
     - 0
     - -4.1 (FF) at global route
     - 0
     - not routed
     - not measured
     - not measured
   * - r11, slew margins
     - 88e29b6
     - ECO stage, route stopped (DRT-1231 twice, then 92 violations)
     - +30.8 (routed, flow)
     - 0
     - +5.1 (FF, routed, flow)
     - 0
     - 92 in the ECO route
     - not measured
     - not measured
   * - r12, chains by leaf buffer, hold after the tree
     - bccf9b1
     - ECO stage
     - +7.6 (routed, flow)
     - 0
     - +1.1 (FF, routed, flow)
     - 0
     - 0
     - not measured
     - not measured
   * - r12b, no hold margin at the tree
     - bccf9b1 with ``cts(hold_margin)`` 0
     - global route, stopped
     - +3.1 at global route
     - 0
     - +3.7 (FF) at global route
     - 0
     - not routed
     - not measured
     - not measured
   * - r13, release build
     - 6be1c91, views 1739610
     - sign-off, SIGNOFF PASS
     - +52.5 (sign-off)
     - 0
     - +4.0 (FF, sign-off)
     - 0
     - 0
     - 47,381
     - 6,435
   * - r14, ECO of release 1.1 on r13
     - 6f92a0e
     - sign-off, SIGNOFF PASS
     - +52.3 (sign-off)
     - 0
     - +4.0 (FF, sign-off)
     - 0
     - 0
     - 47,385
     - 6,435
   * - r15, release 2.0 with spares
     - 05e8811
     - sign-off, every check passed (``faults`` in a run of its own)
     - +62.7 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0
     - 0
     - 48,275
     - 6,541

   * - r16, release 2.1, ECO from spares
     - 86856c5
     - sign-off of the ECO database, every check passed
     - +62.7 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - 0 (the change alone, on M2 to M5)
     - 0
     - 48,275 (18 spares in use)
     - 6,541
   * - r17, release 3.0, SRAM and table entry clock gates
     - f3dcfac
     - sign-off, every check passed; ``make measure-routed`` fails on 760
       hold buffers against 600
     - +55.4 (sign-off)
     - 0
     - +5.6 (FF, sign-off)
     - 0
     - 0
     - 45,808
     - 6,341
   * - r18, release 3.0, the input chain clocked early
     - 67dc77d
     - sign-off, every check passed; ``make signoff``: every check passed,
       486 hold buffers
     - +58.4 (sign-off)
     - 0
     - +5.3 (FF, sign-off)
     - 0
     - 0
     - 45,573
     - 6,321
   * - r19, release 3.1, ``seed_ready`` in reset, hub on the early branch
     - 987cbb1
     - sign-off, every check passed; ``make signoff``: every check passed,
       484 hold buffers
     - +63.4 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - 0
     - 0
     - 45,242
     - 6,283

``signoff.csv`` holds the main figures of the release 3.1 build (run r19) and,
under the name ``isolation_unit_eco``, of the release 2.1 ECO (run r16),
written by ``signoff run ... --record`` on the working build. The sign-off's
record check compares later runs with them. The figures of run r18 are in the
file of commit 67dc77d, those of run r17 in the file of commit f3dcfac, those of run r15 in the
file of commit 1138cd6, and those of run r14, under the same name
``isolation_unit_eco``, are in the file of commit 6f92a0e.

Records
-------

* ``r01_first_synthesis.rst``: cell counts by unit, the engine count, and the
  ``scan_en`` budget of the flow's constraints.
* ``r03_clock_tree.rst``: insertion delay, SLVT share, timing after the tree,
  and each read port of the density table.
* ``r04_routing.rst``: global-route congestion, timing at global route, and
  how far detailed routing went.
* ``r05_trunk_rule.rst``: the trunk's routing rule as the cause of the
  rect-only markers, and routing without it.
* ``r06_first_signoff.rst``: the first whole sign-off, its three misses and
  their fixes.
* ``r07_grid.rst``: the denser grid, IR drop, and the slew misses after
  detailed routing.
* ``r08_eco.rst``: the ECO stage and the final sign-off.
* ``r09_arrangement.rst``: the units in their planned areas, the SRAM clock
  taps, hold margins, and the ECO route that did not converge (r09), with the
  same flow without fences for comparison (r10).
* ``r11_slew_margin.rst``: slew margins before routing, and the ECO route of
  the arranged layout that stopped again.
* ``r19_seed_ready.rst``: release 3.1 as released, ``seed_ready`` low at
  every edge of the core reset, the early branch's hub and root cells, and
  the hold buffers, clocks and sign-off figures against r18.
  ``r19_power_budget.txt`` is the output of ``scripts/power_budget.py`` for
  that run.
* ``release_3.1.rst`` and ``release_3.0.rst``: releases 3.1 and 3.0, the
  release builds' sign-off summaries, the project's checks and the views with
  their checksums.
* ``r18_hold_chain.rst``: release 3.0, the chain from the input
  ports through their registers to the SRAM write inputs clocked early, the
  shift links ordered by clock arrival, and the hold buffers by cause and
  stage against r17. ``r18_power_budget.txt`` is the output of
  ``scripts/power_budget.py`` for that run.
* ``r17_power_recovery.rst``: release 3.0, the power and hold budgets of
  2.0 and 3.0 side by side, the forms of the density table and the clock
  tree, and the tries at the port registers' hold buffers.
  ``r17_power_budget.txt`` and ``r17_frame_activity.txt`` are the outputs of
  ``scripts/power_budget.py`` and ``make frame-activity`` for that run.
* ``r16_eco_spares.rst``: release 2.1, the spare mapping, the route of the
  changed nets with every other net held, its keep-outs, the layers and
  timing before and after, and the DRC draws over the changed windows.
* ``release_2.1.rst``: release 2.1, its sign-off summaries, the views and the
  checksums.
* ``r15_spares.rst``: release 2.0, the frame of release 1.1, the spare
  clusters, repair with room over the goals, and the figures against r13 and
  r14.
* ``drc_classes.rst``: run r08's DRC markers by rule and source, and the
  grid change that removes two of their classes.
* ``r12_hold_by_cause.rst``: where r08's hold buffers were, the estimate's
  error against extraction, the chains restitched after the tree, and the
  fanout bound that cost setup (r12 and r12b).
* ``r13_closure.rst``: the release build, with hold buffers, large nets, the
  ECO stage and the DRC marker classes against r08.
* ``release_1.0.rst``: release 1.0, its sign-off summary and the views with
  their checksums.
* ``r14_eco.rst``: the pass-bit rule as an ECO on the routed database of
  release 1.0, its changes and bounds, and timing against release 1.0.
* ``release_1.1.rst``: release 1.1, its sign-off summaries and the views with
  their checksums.
