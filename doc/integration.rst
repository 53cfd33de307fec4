Integration notes
=================

The trigger processor die carries six copies of ``isolation_unit``, one per
phi wedge. Each copy is the same hard macro, with the same views, and is placed
without rotation by 90 degrees, because the SRAM pins inside it lie on
horizontal M4.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/isolation_unit/views/``. The layout is ``build/isolation_unit/6_final.gds``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``isolation_unit.lef``
   * - timing, slow corner (SS, 0.63 V, 100 C)
     - ``isolation_unit_ss.lib``
   * - timing, fast corner (FF, 0.77 V, 25 C)
     - ``isolation_unit_ff.lib``
   * - netlist
     - ``isolation_unit.v``
   * - parasitics
     - ``isolation_unit.spef``
   * - constraints, functional mode
     - ``isolation_unit.sdc``

Each timing view is written in a session with one corner loaded, so that the
clock-to-output and hold figures of the fast view are the fast corner's own.
The constraints are those of mode ``func`` with every ``set_driving_cell``
left out, because a port driver would count into every arc of the models; the
integrating level drives the ports from its own cells. The parasitics come from
one extraction, since the kit has one set of RC rules for both corners. The
SRAM has only a typical timing view in the kit, so every figure that rests on
it is an estimate.

Clocks
------

``clk`` enters at the centre of the south edge. The core and the blocks that
feed it must be timed to the same clock tree: the clustering block and the
result sorter close their ports synchronously to ``clk``. The port budgets of
the block count from the mean arrival of ``clk`` at the port registers, so the
top-level tree should deliver ``clk`` to the pin with its latency budgeted
against that mean.

.. list-table::
   :header-rows: 1

   * - port group
     - budget inside the block
   * - ``cell_front_*``, ``cell_back_*``
     - input delay up to 445 ps
   * - ``seed_valid``, ``seed_data``
     - input delay up to 360 ps
   * - ``seed_ready``, ``result_valid``, ``result_data``
     - output delay up to 360 ps
   * - ``ring_in``, ``ring_shift``, ``ring_load``, ``ring_out``
     - 10 ns on ``ring_clk``

``ring_clk`` runs at 50 MHz and is asynchronous to ``clk``. The register ring
is daisy-chained across the six units from ``ring_out`` to the next
``ring_in``. In scan shift mode both clocks run at 100 MHz, and every port has
half that period as input and output delay.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and synchronized
inside. Each may be asserted alone. The behaviour of each, and the first
transfer that the block takes after it, are given in the interface document.

Power
-----

The block's supply pins are the M9 straps of ``VDD`` and ``VSS``. M8 and M9 are
used by the block's own mesh, so the die's grid connects to the M9 straps from
above. The static IR drop limit of 3% is shared between the die and the block,
because the two drops add. Fed over all of its M9 straps, the block's own drop
is 2.26% on VDD and 2.01% on VSS at the workload (run r08), worst at an SRAM,
which leaves the die about 0.7% of the supply.

Scan
----

The block has nine scan chains. Chains 0 to 7 hold ``clk`` registers and chain
8 the ``ring_clk`` registers. ``scan_en`` also drives the test enable of every
clock gate. It must be 0 in functional operation. The chain order and lengths
are written by the flow to ``build/isolation_unit/reports/scan_chains.txt``.
