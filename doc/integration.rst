Integration notes
=================

The trigger processor die carries six copies of ``isolation_unit``, one per
phi wedge. Each copy is the same hard macro, with the same views, and is placed
without rotation by 90 degrees, because the SRAM pins inside it lie on
horizontal M4.

Views
-----

``make views`` writes the hand-off views from the final database
(``build/isolation_unit/6_final.odb``) into ``build/isolation_unit/views/``,
and copies the text views into ``views/``, where they are committed. The
netlist, the parasitics and the layout stay in the build, because the
repository holds no netlist, SPEF or GDS. The committed views come from the
database of finish key ``fd0212df44d5``, built with the flow of run r08, and
the first line of each constraints file names that key. They are regenerated
from the final run by ``make views``, which reports each file of ``views/``
that it changes. ``make signoff`` writes the views into the build alone, so
that sign-off's ``rebuilt`` check compares the committed files with them.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - kept in
   * - abstract
     - ``isolation_unit.lef``
     - ``views/``
   * - timing, slow corner (SS, 0.63 V, 100 C)
     - ``isolation_unit_ss.lib``
     - ``views/``
   * - timing, fast corner (FF, 0.77 V, 25 C)
     - ``isolation_unit_ff.lib``
     - ``views/``
   * - constraints, mode ``func``
     - ``isolation_unit_func_ss.sdc``, ``isolation_unit_func_ff.sdc``
     - ``views/``
   * - constraints, mode ``shift``
     - ``isolation_unit_shift_ss.sdc``, ``isolation_unit_shift_ff.sdc``
     - ``views/``
   * - netlist
     - ``isolation_unit.v``
     - build
   * - parasitics, SS and FF
     - ``isolation_unit.spef``
     - build
   * - limits the block is signed off against
     - ``isolation_unit.limits.toml``
     - build
   * - layout
     - ``build/isolation_unit/6_final.gds``
     - build

The abstract has every signal pin on the edge and layer of the floorplan, the
supply pins ``VDD`` and ``VSS`` on the M9 straps alone, and obstructions over
the whole block on M1 to M8. M8 carries the block's own mesh, so it is
obstructed as well. ``write_abstract_lef`` also obstructs M9 and the
threshold-voltage implant layers, and the flow removes those obstructions, so
that M9 holds the supply pins and nothing else.

One timing view serves both modes at each corner. It is written in a session
with that corner alone loaded, because with both loaded the fast view gets the
slow clock-to-output. The source is the corner's ``func`` constraints with the
case analysis on ``scan_en`` lifted. Mode ``func`` already times the scan
chain ports, because the kit's scan flip-flop checks its scan input whatever
the enable, so ``scan_in`` and ``scan_out`` keep their arcs with ``scan_en`` at
0. Both modes hold ``scan_en`` by case analysis, so neither gives it an arc.
Lifted, it gets setup and hold arcs to ``clk`` and ``ring_clk``, which the top
level needs to time the change between shift and capture. Mode ``shift`` does
not serve as the source, because OpenSTA passes no rising edge through a clock
gate whose test enable is held at 1. A model written from it lost the arcs of
the results, of every ``scan_in`` and of ``scan_out[0]`` to ``scan_out[7]``.
An arc's figures depend on the layout and the corner, not on a mode's periods
or port budgets, which stay in the constraints.

The timing views hold the block's timing at their corner without on-chip
variation, because ``write_timing_model`` does not apply the derates of the
constraints. A top level applies its own derates to the views' clock-to-output
arcs, but not to their setup and hold arcs. With the block's 5% derates the
routed database needs more setup and hold at the ports than the views state,
and its outputs change earlier than the clock-to-output derated by 0.95. The
top level must add these margins (in ps) on the paths to and from the block,
for example as clock uncertainty on those paths.

.. list-table::
   :header-rows: 1

   * - ports
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - ``cell_front_*``, ``cell_back_*``
     - 23.1
     - 23.4
     - 13.6
     - 13.7
   * - ``seed_valid``, ``seed_data``
     - 19.2
     - 19.4
     - 11.5
     - 11.6
   * - ``ring_in``, ``ring_shift``, ``ring_load``
     - 19.8
     - 14.8
     - 12.6
     - 10.0
   * - ``scan_in``
     - 19.2
     - 19.5
     - 11.4
     - 11.6
   * - ``scan_en``
     - 161.4
     - 78.3
     - 91.8
     - 45.7
   * - ``rst_n``, ``ring_rst_n``
     - 13.7
     - none
     - 8.9
     - none
   * - ``result_valid``, ``result_data``
     - none
     - 17.6
     - none
     - 9.5
   * - ``seed_ready``
     - none
     - 14.6
     - none
     - 7.7
   * - ``ring_out``
     - none
     - 12.2
     - none
     - 6.7
   * - ``scan_out``
     - none
     - 16.4
     - none
     - 8.5

Each constraints file stands alone. It sources no file, and every port delay
that the mode's constraints count from the mean clock arrival at the registers
(``at_mean_arrival``) carries that arrival as a number, so there is one file
for each mode and corner. The second line of each file states the figures,
measured in the views' session of that mode and corner. The files set no
driving cell, like the timing views, because the integrating level drives the
ports from its own cells and a port driver would count into every arc. Without
it the mean arrival of ``clk`` at SS is 44 ps lower than sign-off's, which
puts a buffer on every input. In mode ``shift`` the mean leaves out the
registers behind clock gates, for the reason given above.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk`` (ps)
     - ``ring_clk`` (ps)
   * - ``func``, SS
     - 196.96
     - 134.57
   * - ``func``, FF
     - 133.37
     - 99.17
   * - ``shift``, SS
     - 198.64
     - 130.83
   * - ``shift``, FF
     - 135.55
     - 96.92

The parasitics come from one extraction, which serves SS and FF alike, since
the kit has one set of RC rules for both corners. The SRAM has only a typical
timing view in the kit, so every figure that rests on it is an estimate.

Checking the views
------------------

``make check-views`` (``scripts/check_views.py``, also run by ``make
signoff``) holds the committed views to the interface and to the routed
database. Sign-off compares the abstract with the layout and the committed
views with a rebuild, and this check does not repeat either.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - requirement
   * - ``lef ports``
     - every port of the table in *Interface of the isolation unit* (Ports)
       is a pin with its direction, and there is no other signal pin
   * - ``lef pin``
     - each pin lies on its edge of the table in *Specification of the
       isolation unit* (Floorplan), on M4 or M6 west and east and on M5 or M7
       north and south; ``clk`` and ``rst_n`` within 2 um of the centre of
       the south edge
   * - ``lef supply``
     - ``VDD`` and ``VSS`` on M9 alone, obstructions over the whole block on
       M1 to M8 and on no other layer
   * - ``liberty arcs``
     - every port in both timing views, with the arcs of its group and no
       other arc (table below)
   * - ``sdc``
     - each constraints file sources nothing, sets no driving cell or
       reference pin and names its run; the ``func`` files' mean arrivals
       equal the routed database's within 0.5 ps
   * - ``timing``
     - each arc's figures at SS and FF against the routed database

.. list-table::
   :header-rows: 1

   * - ports
     - arcs
   * - ``cell_front_*``, ``cell_back_*``, ``seed_valid``, ``seed_data``,
       ``scan_in[0]`` to ``scan_in[7]``
     - setup and hold to ``clk``
   * - ``ring_in``, ``ring_shift``, ``ring_load``, ``scan_in[8]``
     - setup and hold to ``ring_clk``
   * - ``scan_en``
     - setup and hold to ``clk`` and to ``ring_clk``
   * - ``rst_n``
     - setup to ``clk``
   * - ``ring_rst_n``
     - setup to ``ring_clk`` and to ``clk``
   * - ``seed_ready``, ``result_valid``, ``result_data``, ``scan_out[0]`` to
       ``scan_out[7]``
     - clock-to-output from ``clk``
   * - ``ring_out``, ``scan_out[8]``
     - clock-to-output from ``ring_clk``
   * - ``clk``, ``ring_clk``
     - clock pins with their clock tree paths

The resets have no hold arc, because the constraints give their asynchronous
inputs no hold check. The routed figures come from OpenROAD with the final
database, the views' SPEF and the ``func`` constraints of the corner, one
corner a session, with ``scan_en`` free as in the views and the derates at 1.0
as in the model. The port delays are left out, and each port is timed from a
delay of zero on its own clock. A setup figure is the data arrival at a
register plus its setup time, less the clock's latency to that register,
worst over the port's registers and taken for each data edge. A hold figure is
the hold time plus that latency, less the earliest arrival. A clock-to-output
figure is the latest arrival at the pin, at the constraints' load of 10 fF.

A Liberty figure passes when it lies within the larger of 0.5 ps and 1% of
the routed figure, plus two terms for an output. The 1% or 0.5 ps is what
sign-off's ``rebuilt`` check lets a committed timing view differ from a
rebuilt one, so a view that passes there can be that far off. A
clock-to-output table has loads of 5.76 and 11.52 fF around the 10 fF, and its
linear interpolation errs by at most half the second derivative times
(x - a)(b - x), which the check takes from the table's own second differences
(up to 0.27 ps here). The model builds that table from the arrival at the
port's driver and leaves out the wire from the driver to the pin, which the
check measures at each output (1.1 to 2.5 ps, ``ring_out`` the longest). In
the committed views the setup and hold figures agree within 0.01 ps, and the
clock-to-output within 3.4 ps (``ring_out`` at SS, 2.5 ps of it its wire).
The margins of the table under Views are printed as notes and not judged.

The check fails on three planted faults, each a ``[[fault]]`` of the sign-off
configuration with a script in ``tests/cases/``: ``seed_valid`` moved to the
north edge of the abstract, the hold arc of ``seed_valid`` dropped from the FF
view, and the setup of ``cell_front_tvalid`` moved by 2 ps in the SS view.

It does not check the ``shift`` files' mean arrivals (only their form), the
port budgets and exceptions of the constraints files (``rebuilt`` compares
them with the ones built from ``constraints/``), the views' transition tables
and pin capacitances, or the earliest clock-to-output, of which the views
carry none. The netlist and the parasitics are checked only through the
layout that sign-off judges.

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
