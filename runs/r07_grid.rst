Run r07: denser grid, whole sign-off
====================================

Run r07 repeats the flow from the floorplan at commit ec1b4ca, with M5 straps
at 2.16 um instead of 5.4 um, M7 straps of 0.544 um instead of 0.288 um, and
``ring_rst_n`` bounded into ``u_ring_state_sync``, on 8 threads. The whole
sign-off ran at ae04664, which changed nothing that the flow reads.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - r06
     - r07
   * - clock tree, setup in ``clk`` at SS
     - +66.1 ps
     - +47.4 ps
   * - global route: overflow, setup, hold at FF
     - 0, +29.9 ps, +9.5 ps
     - 0, +8.5 ps, +9.7 ps
   * - detailed route
     - 6 passes, 26 minutes
     - 7 passes, 30 minutes (14,245, 2,257, 1,521, 43, 5, 5, 0)
   * - routed, setup at SS and hold at FF (OpenRCX)
     - +60.5 ps, +7.6 ps
     - +29.7 ps, +6.4 ps

The denser M5 straps took 8% of the M5 and M3 tracks that global routing had
(M3 resource 458,266 to 434,000), and setup at global route fell by 21 ps.
After detailed routing setup recovered to +29.7 ps.

Sign-off
--------

28 checks passed and one failed (``signoff run`` with ``--record``)::

    FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 10 pins over; worst engine[4].u_engine.g_1118/A1 0.3228 ns (at most 0.32)
        fail slew/func/FF: 28 pins over; worst engine[4].u_engine.g_1118/A1 0.3274 ns (at most 0.32)
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL isolation_unit (not signed off): 28 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - r06
     - r07
   * - setup at SS, ``func``
     - +60.5 ps
     - +29.7 ps
   * - hold at FF
     - +9.2 ps
     - +8.0 ps
   * - static drop, VDD and VSS
     - 3.90%, 4.48%
     - 2.26%, 2.01%
   * - placed cells, utilization
     - 50,544, 58.4%
     - 50,707, 58.4%
   * - power at the workload
     - 87.46 mW
     - 87.52 mW
   * - DRC markers of classes that stock blocks also have
     - 15,237 in 16 rules
     - 28,257 in 17 rules

The slew misses sit on one net in engine 4 whose detailed route came out
longer than its global route, so the repair at global route had not seen it.
``sdc`` and ``constrained`` now pass. The deck judges no marker of a class
that stock blocks also break; the denser M5 straps and their via stacks
nearly doubled those markers and added one such class.

Fix
---

The ECO stage (``flow/eco.tcl``, commit e1bf9cd) runs ``repair_design`` with
a 10% margin, then setup and hold repair, on the routed database with its
extracted parasitics, and routes again only the nets whose pins changed. Run
r08 is r07 through that stage.
