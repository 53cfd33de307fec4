Run r15: release 2.0, a new base layout with spare cells
========================================================

Run r15 builds the RTL with the pass-bit rule of release 1.1 from synthesis
to views with the flow of commit 05e8811, in ``build/isolation_unit/`` at 8
threads. Against run r13 (release 1.0) it changes four things:

* the floorplan reads die, rows, signal pins and SRAM places from
  ``floorplan/isolation_unit_frame.def``, written by ``make frame`` from the
  final database of release 1.1, and no pin placement follows global
  placement;
* the placement stage inserts 34 spare clusters after its tie repair,
  legalizes them and fixes them;
* the flow's setup check, scan stitching and the project's scripts set the
  544 ``spare_*`` cells aside and hold their number;
* setup and hold repair aim at 60 and 6 ps after the tree, 30 and 10 ps at
  global route and 55 and 8 ps on the extracted parasitics.

Frame and spares
----------------

The frame DEF holds the die, 1,432 rows, 276 signal pins and the eight SRAMs,
and nothing else. Written from the final database of release 1.0 instead, it
is byte-identical. The floorplan reads it with ``read_def
-floorplan_initialize``::

    [INFO ODB-0252]     Updated 276 pins.
    [INFO ODB-0253]     Updated 8 components.
    starting utilization         50.5 %

The first placement with spares failed the spare report on 1,020 open supply
pins, because ``global_connect`` skips a cell that already carries
``dont_touch``::

    [WARNING ODB-0383] spare_c28_INVx2_1 is marked do not touch and will be skipped in global connections.

The spares now get their supplies first. Legalization moved no spare more than
1.08 um from its site (``reports/3_place_spares.txt``). The flow's
``check_setup`` lists exactly the 68 spare clock pins as unclocked, which the
flow accepts and nothing more::

    Warning: There are 68 unclocked register/latch pins.
      spare_c00_SDFHx1_0/CLK

Timing repair with room
-----------------------

Setup needed no repair after the tree (``No setup violations found`` at 60
ps) and only 20 swaps to a faster Vt at global route, where the estimate read
+23.0 ps against the 30 ps aim. The routed database had +62.7 ps of setup at
SS, and the ECO stage found no setup path under 55 ps. Hold costs more
buffers than in r13, because every stage now repairs above the goal:

.. list-table::
   :header-rows: 1

   * - stage
     - hold aim r13 (ps)
     - buffers r13
     - hold aim r15 (ps)
     - buffers r15
   * - clock tree
     - 0
     - 434
     - 6
     - 755
   * - global route
     - 7
     - 511
     - 10
     - 487
   * - ECO, extracted
     - 4
     - 16
     - 8
     - 61
   * - final database (``make measure-routed``)
     -
     - 974, 99.4 um2
     -
     - 1,303, 132.8 um2

The final database's hold buffers end on 168 scan inputs, 1,120 functional
inputs and 15 SRAM inputs. The ECO stage rerouted 122 nets and converged in
four router passes (91, 16, 3 and 0 violations).

Sign-off
--------

``signoff run signoff/isolation_unit.toml -j 6`` on this build passed every
check except ``faults``, whose ``pin_on_wrong_edge`` entry ran the floorplan
check on the global-placement database with the spare count of the routed
one (544), and so failed without its fault. The entry now sets
``SPARES_EXPECTED=0``, and sign-off's ``faults`` passed 6 of 6 in a run of its
own. ``signoff run signoff/isolation_unit.toml --record -j 7`` on this
build then gave SIGNOFF PASS with 31 checks and wrote ``runs/signoff.csv``.
The release build repeats the run from a clean clone
(``runs/release_2.0.rst``)::

    PASS  frozen       4 of 4 items passed
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
    PASS  goals        7 of 7 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - r13 (1.0)
     - r14 (1.1)
     - r15 (2.0)
   * - setup at SS, ``func`` (sign-off)
     - +52.5 ps
     - +52.3 ps
     - +62.7 ps
   * - hold at SS, TT, FF (sign-off)
     - +21.4, +10.5, +4.009 ps
     - +21.4, +10.5, +4.009 ps
     - +24.8, +14.9, +8.1 ps
   * - placed cells, taps and fill aside
     - 47,381
     - 47,385
     - 48,275, of which 544 spares
   * - cell area, utilization with taps and macros
     - 6,435 um2, 56.3%
     - 6,435 um2, 56.3%
     - 6,541 um2, 57.0%
   * - hold buffers
     - 974
     - 974
     - 1,303
   * - SLVT share of cells
     - 1.49%
     - 1.49%
     - 1.51%
   * - insertion delay at SS, flops and SRAM pins
     - 243 to 282, 285 to 305 ps
     - unchanged
     - 243 to 280, 287 to 296 ps
   * - density table area, worst read port
     - 2,091 um2, +110.0 ps
     - unchanged
     - 2,103 um2, +202.1 ps
   * - wire length
     - 304,109 um
     - about the same
     - 304,401 um
   * - power at the workload (TT)
     - 87.4 mW
     - 87.45 mW
     - 87.48 mW
   * - IR drop, VDD and VSS
     - 1.61%, 1.84%
     - 1.61%, 1.84%
     - 1.61%, 1.83%
   * - stock DRC markers (36 of 176 windows)
     - 25,702
     - 25,702
     - 25,668
   * - die
     - 158.112 x 105.84 um
     - the same
     - the same, LEF byte-identical to 1.1

The spare report gives, for every type, a largest distance of 35.5 um from a
standard cell to the nearest cluster and a 99th percentile of 25.6 um. The
farthest cells lie on the north edge, in the gaps between SRAM pairs and west
of the first SRAM, where no cluster stands.

DRC marker classes
------------------

``make drc-classes`` sorts sign-off's stock markers by rule and by what they
lie on. The same 14 rules as in r13 carry nearly the same counts, and one rule
joins them::

    rule            judged  markers   cells    grid  signal   other
    V4.M5.AUX.2     no        10301       0   10301       0       0   (r13: 10337)
    V2.M3.AUX.2     no         4865       0    4865       0       0   (r13: 4933)
    V7.M8.AUX.2     no         3074       0    3074       0       0   (r13: 2982)
    V5.M6.AUX.2     no         2235       0    1134    1101       0   (r13: 2395)
    M1.S.2          no         1845    1781       0      64       0   (r13: 1815)
    GATE.S.1        no           11      10       0       0       1   (r13: none in the list)
    total                     25668    3999   19411    2257       1   (r13: 25700)

``GATE.S.1`` (gate pitch) is one of the 15 rules that sign-off lists as broken
by stock blocks too. In r13 the windows reported it only outside that list.
Ten of its markers lie inside cells and one on cell shapes outside the cell
outlines. They were not traced to the cells involved.

Stage times at 8 threads: synthesis 70 s, global placement 397 s, placement
88 s, clock tree 141 s, routing 2,628 s, ECO stage 914 s, finish 46 s, views
363 s and derates 209 and 199 s, about 85 minutes in all.

Not checked or open
-------------------

* The DRC deck ran on 36 of the 176 windows, as in r13, so most spare
  clusters lie outside the windows that it judged.
* No metal-only change has yet used a spare. The scan shift simulation with a
  spare flop in a chain belongs to release 2.1.
* The largest distance to a spare (35.5 um) lies where the grid leaves the
  SRAM row's gaps without a cluster.
