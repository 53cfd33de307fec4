Run r06: first whole sign-off
=============================

Run r06 is the first full pass from synthesis to GDS and views, at commit
e8482f7 (the RTL with the R15 fix, the trunk without its routing rule), on 8
threads, followed by the whole ``signoff run signoff/isolation_unit.toml``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to clock tree
     - 15 minutes
     - setup +66.1 ps in ``clk`` at SS, hold +14.8 ps at FF (placement parasitics)
   * - pin access, global route and repair
     - 13 minutes
     - 0 overflow, setup +29.9 ps, hold +9.5 ps at FF
   * - detailed route
     - 26 minutes
     - 12,006, 1,350, 896, 7, 1 and 0 violations after passes 1 to 6
   * - extraction
     -
     - setup +60.5 ps at SS, hold +7.6 ps at FF (OpenRCX)
   * - fill, GDS, views
     - 2.4 minutes
     - LEF, Liberty at SS and FF, netlist, SPEF, SDC

Sign-off
--------

Every check of the layout, logic, timing and decks passed, in both modes at
SS, TT and FF. The main figures (``report.json``)::

    setup_slack_func_SS_ns 0.060517    hold_slack_func_FF_ns 0.009245
    setup_slack_shift_SS_ns 0.696268   hold_slack_shift_FF_ns 0.009245
    clock_latency_ns 0.237             clock_skew_ns 0.0388
    router_violations 0                drc_violations 0
    placed_cells 50544                 utilisation_pct 58.37
    power_mw 87.46                     macro_power_mw 73.41

The worst setup path runs from ``u_density_table.read_density[11]`` into
``engine[1].u_engine.excess_6[1][10]``, and the worst hold path at FF from
``u_density_table.active[894]`` into ``shadow[934]``. Mutants were caught at
93% and 90% (bars 85% and 70%), and coverage is 100% of lines and branches.

Three checks missed:

* ``ir``: 3.90% on VDD and 4.48% on VSS, against the specification's 3%, at
  the pins of ``layer_group[5].u_sram.u_macro``. The SRAMs take 73 of the
  87 mW, and with M5 straps at a 5.4 um pitch one VDD strap of 0.12 um crossed
  each macro. The same routed database with the grid redrawn at a 2.16 um M5
  pitch and 0.544 um M7 straps read 2.26% and 2.01% in a separate ``power,ir``
  run, so the grid of run r07 has those straps.
* ``sdc`` and ``constrained``: ``ring_rst_n`` now also reaches
  ``u_ring_state_sync``, and that wire had no bound, so the port was taken as
  synchronous with no budget. It now has the same one-period ``set_max_delay``
  as the wire into the ring's own synchronizer; ``signoff --early`` passes
  ``sdc`` and ``constrained`` on the r06 clock tree with it.
* ``record``: no ``runs/signoff.csv`` yet.

The other failures were rows of ``signoff/pending`` with nothing left under
them.

The project's own checks on the final database passed: the scan shift
simulation through all 9 chains (7,540 flops), the four-state simulation of
the RTL and of the synthesized and final netlists, and the measurements
(insertion delay 235 to 275 ps at the flops and 282 to 291 ps at the SRAM clock
pins, SLVT 1.39% of cells, pins on their edges, density table 2,203 um2 with
every read port at +175 ps or better).

A fourth mutant survived in this draw: ``toggle_seen`` stuck at 0 in the edge
detector of ``config_sync``. The core then copies the holding register in
every cycle of an odd toggle instead of once. The holding register is stable
between loads and its new value arrives within the two synchronizer cycles of
the next toggle, so the copies are equal; after a core reset the copy comes
before the reload handshake, which the interface document allows (within 150
cycles). No port shows the difference, and the bench is unchanged.
