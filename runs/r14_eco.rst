Run r14: the pass-bit rule as an ECO on release 1.0
===================================================

Run r14 puts the pass-bit rule of release 1.1 into the routed database of
release 1.0 (run r13) without rebuilding it. When ``stream_error`` is set,
``absolute_pass``, ``relative_pass`` and ``isolated`` are now 0. The frozen
RTL and flow are unchanged, so ``make`` rebuilds the release 1.0 database
exactly, and ``flow/eco_stream_error_pass.tcl`` patches that database.

The change in the RTL is one line of ``result_stage`` (``eco/stream_error_pass.patch``)::

    -    assign passes = ~error[4] & configuration_valid;
    +    assign passes = ~error[4] & ~stream_error & configuration_valid;

Only the next state of ``result_data[20]`` to ``result_data[22]`` changes,
and each becomes its old value AND NOT ``stream_error``. The script finds
those three registers and the ``stream_error`` net by name. It taps the net of
that net's buffer tree whose load lies nearest the registers, and adds one
inverter and an AND gate in front of each register's ``D`` pin. Every start
cell is then marked dont_touch, so repair can only add cells. Fill is taken
out within 2 um of each new cell, and every start cell is locked while the new
cells are legalized into the freed sites with one free site on each side. New
fill closes the gaps that are left. Only the nets whose pins changed lose
their wires, and the detailed router runs with the retry of the ECO stage.
The script stops if a start cell moved, was resized or was removed. The net
signatures, the route and its retry repeat those of ``flow/eco.tcl``, which
cannot be shared out because the content of the released script keys the
stages of release 1.0.
``signoff/isolation_unit_eco.toml`` signs the result off against the start
database with ``[frozen]``, keeping placement, pins, outline and clock tree.

Log of the ECO (``build/eco/build/isolation_unit/reports/eco_changes.txt``)::

    stream error tapped on net net2492, 31 um from the flops
    added eco_stream_error_inverter INVx1_ASAP7_75t_L at 153.414 18.090
    added eco_pass_clear_20 AND2x2_ASAP7_75t_L at 152.388 18.900
    added eco_pass_clear_21 AND2x2_ASAP7_75t_L at 153.252 17.820
    added eco_pass_clear_22 AND2x2_ASAP7_75t_L at 153.954 19.170
    cells added 4 (and 46 fill), removed 0 (and 42 fill), resized 0, moved 0
    nets with changed pins 8: _37195_ _37196_ _37197_ eco_result_data_20 eco_result_data_21 eco_result_data_22 eco_stream_error_n net2492
    route 1 pass 1 violations 72
    route 1 pass 2 violations 0

Repair found no setup or hold violation (``RSZ-0098``, ``RSZ-0033``) and no
slew to fix. The paths into the three registers had at least 245 ps of setup
and 54 ps of hold at the start, and the new gate costs far less. Sign-off
counts the same changes that the log lists. Fill that is removed and added is
not counted as a placement change.

.. list-table:: ECO bounds (sign-off ``frozen`` and ``goals``)
   :header-rows: 1

   * - figure
     - bound
     - run r14
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - at most 100
     - 4
   * - ``cells_removed``, ``cells_resized``
     - (recorded)
     - 0, 0
   * - ``nets_rerouted``
     - at most 958 (2% of 47,923 nets)
     - 8

The router changed the wires of the eight nets alone, so the special-net
method for holding the other wires was not needed.

Timing
------

Setup and hold slack from sign-off (ps), extracted parasitics and 5% OCV, and
the worst slew against the 320 ps limit. Release 1.0 is run r13 rebuilt by
the release 1.1 build, and release 1.1 is run r14.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
     - worst slew 1.0 and 1.1
   * - ``func``, SS
     - +52.5
     - +52.3
     - +21.4
     - +21.4
     - 273 ps (``u_crossbar.g_771/A``)
   * - ``func``, TT
     - +211.2
     - +211.0
     - +10.5
     - +10.5
     - 240 ps (``engine[3].u_engine.g_1164/B``)
   * - ``func``, FF
     - +257.6
     - +257.6
     - +4.0
     - +4.0
     - 244 ps (``engine[3].u_engine.g_1164/B``)
   * - ``shift``, SS
     - +714.9
     - +714.9
     - +21.4
     - +21.4
     - 273 ps
   * - ``shift``, TT
     - +766.1
     - +766.1
     - +10.5
     - +10.5
     - 240 ps
   * - ``shift``, FF
     - +792.8
     - +792.8
     - +4.0
     - +4.0
     - 244 ps

Hold at FF is +4.009 ps, so the block keeps its own 4 ps margin, and setup at
SS is +52.3 ps against the bound of +47.5 ps. Both bounds are goals of the ECO
configuration. Placed cells went from 47,381 to 47,385, wire length from
304,109 to 304,153 um, and the static drop, power and DRC marker classes did
not move (1.84% on VSS, 87.45 mW, 25,702 stock markers in 14 rules).

Run time
--------

On 8 threads the ECO took 18 minutes (1,098 s, most of it the detailed
router's first pass over the whole die), fill and GDS 33 s, the views 5
minutes and the derated views about 9 minutes. The full build of release 1.0
from an empty folder took 83 minutes to its views on the same machine.

Layout
------

The picture ``runs/release_1.1_eco.png`` and its generator
``scripts/eco_map.py`` are kept at commit 6f92a0e; main's ``eco_map.py`` draws
release 2.1. The picture of the ECO database (``make eco-map`` there) shows the die on the left, a 24 um window on
the right. The four new cells are red, and the start cells on their nets are
blue. The cells lie beside the result stage's registers at the south-east
corner, and the blue cell to the west is the buffer whose net the inverter
taps.

Not checked
-----------

Sign-off's mutant draw does not reach the changed line, so the two
``[[fault]]`` entries of the ECO configuration stand in for it. The DRC deck
runs on 36 of the die's 176 windows, as for release 1.0, and the window drawn
may not hold the new cells.
