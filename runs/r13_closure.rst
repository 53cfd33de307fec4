Run r13: closure at the causes, and the release build
=====================================================

Run r13 is the release build: a clean clone with an empty build folder,
``make signoff THREADS=8`` from synthesis to GDS and views, then
``signoff run signoff/isolation_unit.toml --record`` and ``--release``. The
flow is that of commit 6be1c91, and the views it wrote are committed at
1739610. Against run r08 it changes five things, each judged first at
placement or global route:

* the scan chains are stitched again after the clock tree, so that flops on
  one leaf buffer follow each other (run r12);
* hold is repaired after the tree to the constraints alone, at global route
  to 7 ps over them, and in the ECO stage to 4 ps on the extracted
  parasitics, with no repair before the tree;
* the placement stage bounds fanout at 64, and global route repairs slew to
  30% below the limit;
* the SRAM clock taps find their leaf buffers once, before any tap is added,
  and the tap buffers are named ``clkbuf_sram_0`` to ``clkbuf_sram_7``;
* the grid's M7 straps are 0.288 um wide at 8.1 um, and the M8 and M9 straps
  of the two nets stand 1.0 um apart.

Hold buffers
------------

The tree stage added 434 hold buffers and global route 511, whose estimate
lies within 7.4 ps of the extraction at the 99th percentile of the FF
endpoints below 40 ps (``make hold-gap``)::

    scene  endpoints      max      p99      p95   median      min
    ff         12027     20.6      7.4      3.9      0.8     -7.7
    ss           843     28.0      9.3      6.3      1.6     -7.9

The routed database then had ten endpoints below zero at FF and one at SS.
The worst was the first flop of chain 5 (``u_config_sync.configuration[57]``,
-6.3 ps at FF), about 100 um from its ``scan_in`` pin, where the estimate of
the long wire erred most. The ECO stage repaired hold to 4 ps with 16 more
buffers. ``make measure-routed`` counts the final database's hold buffers by
what they end on (the repair logs count 434, 511 and 16, and 974 cells of the
final database carry the repair's names)::

    hold buffers ending on    count    area_um2
    scan inputs (SI)            157        16.0
    functional inputs           815        83.2
    SRAM inputs                   2         0.2
    total                       974        99.4

Most of the functional ones lie between a ``shadow`` entry of the density
table and its ``active`` copy, which sit side by side on leaf buffers of two
different clock gates. The worst hold path at SS is such a pair, from
``u_density_table.shadow[43]`` to ``active[43]`` (+21.4 ps).

Large nets
----------

Two RTL signals carry the largest loads: ``u_density_table.port[p].index_ring[0]``
(481 loads in each of the six read ports, the column select of the table's
read mux) and ``engine[e].u_engine.group_4[0]`` (256 loads in each engine,
the word select of the engine's spine input). The placer's own buffers on them
drove 60 to 83 loads in r08, 118 to 154 in the fenced run r09, and two of them
broke the 320 ps slew limit once routed. With the fanout bound of 64 the
placement stage split 21 nets with 92 buffers, and global route buffered 8
more nets whose estimate was within 30% of the limit. The ECO stage found no
slew or capacitance to repair. The bound is not in the flow's constraints,
because there it stops the timing-driven global placement (run r11)::

    [CRITICAL RSZ-2008] buffering pin engine\[5\].u_engine.g_595/Y: wire step options empty

ECO stage
---------

The stage locks every unchanged cell, legalizes the 16 new buffers with a
site left clear on each side, removes the wires of the 58 nets whose pins
changed, and routes those again. The router converged without a pin lacking
an access point (``reports/5_eco_passes.txt``)::

    route 1 pass 1 violations 20
    route 1 pass 2 violations 1
    route 1 pass 3 violations 1
    route 1 pass 4 violations 0

In r08 the same stage went through 367, 14, 5 and 0 violations. It still
takes 18 minutes, most of it in the router's walk over the whole die.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS isolation_unit: 30 passed; not applicable: frozen, antenna, levels, record

The worst setup path at SS runs from ``u_density_table.read_density[11]`` to
``engine[1].u_engine.excess_6[1][12]`` (+52.5 ps), and the worst hold path
at FF from ``u_cell_input_back.write_data[36]`` to
``layer_group[5].u_sram.u_macro/wdata_in[36]`` (+4.0 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r13
   * - placed cells, taps and fill aside
     - 50,710
     - 47,381
   * - hold buffers (scan links, functional, SRAM inputs)
     - 4,395 (2,871, 1,522, 2)
     - 974 (157, 815, 2)
   * - hold buffer area
     - 448.6 um2
     - 99.4 um2
   * - cell area, utilization
     - 6,774 um2, 58.5%
     - 6,435 um2, 56.3%
   * - power at the workload, TT (SRAMs)
     - 87.52 mW (73.41)
     - 87.45 mW (73.41)
   * - wire length, vias
     - 313,589 um, 534,694
     - 304,109 um, 507,939
   * - setup, ``func``, SS, TT, FF
     - +29.7, +186.0, +245.8 ps
     - +52.5, +211.2, +257.6 ps
   * - setup, ``shift``, SS, TT, FF
     - +705.7, +760.2, +788.7 ps
     - +714.9, +766.1, +792.8 ps
   * - hold, both modes, SS, TT, FF
     - +25.2, +20.0, +8.0 ps
     - +21.4, +10.5, +4.0 ps
   * - worst slew at SS (limit 320 ps)
     - 280.4 ps, after the ECO stage repaired three nets
     - 273 ps, with no repair in the ECO stage
   * - clock latency, skew, port skew (sign-off)
     - 241, 34.3, 11.4 ps
     - 242, 36.1, 14.4 ps
   * - insertion delay at SS, flops and SRAM clock pins
     - 244 to 279 ps, 282 to 297 ps
     - 243 to 282 ps, 285 to 305 ps
   * - static drop, VDD and VSS (TT)
     - 2.26%, 2.01%
     - 1.61%, 1.84%
   * - DRC markers of stock classes (classes)
     - 28,291 in 17 rules
     - 25,700 in 14 rules
   * - ECO router passes
     - 367, 14, 5, 0
     - 20, 1, 1, 0
   * - SLVT share of cells
     - 1.39%
     - 1.49%
   * - density table area, worst read port
     - 2,213 um2, +158.7 ps
     - 2,091 um2, +110.0 ps (port 3)

Setup at SS is 22.8 ps better than in r08, and its worst path is of the same
kind, a density read into an engine. Hold at SS and FF is 3.8 and 4.0 ps
below r08, whose figures came from repairing every endpoint to 15 ps over the
constraints.

DRC marker classes
------------------

``make drc-classes`` sorts the markers that sign-off counted (from its marker
database and the final GDS and DEF) by what they touch. None of them lies in
a class that sign-off judges. Against r08, the class V6.M7.AUX.2 (2,127
markers) is gone with the narrower M7 straps, which get the kit's bar via from
M6, and so are M8.S.8 and M9.S.8 (15) with 1.0 um between the M8 and M9 straps.
A marker that touches both a routed wire and a cell shape counts as signal.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - in cells
     - on the grid
     - on signal wires
     - source
   * - V4.M5.AUX.2
     - 10,337
     - 0
     - 10,337
     - 0
     - grid: M2 to M5 via stacks under the M5 straps
   * - V2.M3.AUX.2
     - 4,933
     - 0
     - 4,933
     - 0
     - grid: the same stacks, V2 under the M3 landing
   * - V7.M8.AUX.2
     - 2,982
     - 0
     - 2,982
     - 0
     - grid: the deck checks every V7 cut on the horizontal M8
   * - V5.M6.AUX.2
     - 2,395
     - 0
     - 1,110
     - 1,285
     - deck: every V5 cut on the horizontal M6, the router's too
   * - M1.S.2
     - 1,815
     - 1,763
     - 0
     - 52
     - kit cells
   * - LIG.S.4-5
     - 1,760
     - 1,760
     - 0
     - 0
     - kit cells
   * - M4.S.5
     - 617
     - 0
     - 1
     - 616
     - router: rule not in the technology LEF
   * - V1.S.4
     - 353
     - 0
     - 0
     - 353
     - router: rule not in the technology LEF
   * - LIG.LISD.S.7
     - 256
     - 256
     - 0
     - 0
     - kit cells
   * - M5.S.5
     - 80
     - 0
     - 0
     - 80
     - router: rule not in the technology LEF
   * - V0.S.1
     - 71
     - 71
     - 0
     - 0
     - kit cells
   * - M1.S.6
     - 61
     - 0
     - 0
     - 61
     - router: rule not in the technology LEF
   * - M4.S.3
     - 28
     - 0
     - 17
     - 11
     - grid M4 pads off the M4 tracks, and the router
   * - M4.S.4
     - 12
     - 0
     - 9
     - 3
     - grid M4 pads off the M4 tracks, and the router
   * - total
     - 25,700
     - 3,850
     - 19,389
     - 2,461
     -

The grid's classes come from the M2 to M5 via stacks at every rail and M5
strap crossing, whose cuts the deck wants exactly as wide as the metal above,
and from the deck's check of V5 and V7 cuts against the vertical edges of the
horizontal M6 and M8, which flags every such cut, the router's VIA56 too. An
M5 strap of 0.216 um removes V4.M5.AUX.2 but doubles V2.M3.AUX.2 and breaks
M4.W.3, which the design does not break now, so the straps stay at 0.12 um.
The router's classes are rules that the kit's technology LEF does not carry.
The cells' classes lie inside the kit's standard cells and touch only their
shapes. The windows also reported 6,676 markers outside sign-off's list, in
the margin that each window adds around itself, among them rules of area and
width where the window cuts a shape (``runs/drc_classes.rst`` has r08's
table).

Project checks
--------------

::

    scan-sim: PASS, 9 chains, 7540 flops
    four-state-sim: PASS build/isolation_unit/6_final.v, 1124 clk and 36 ring_clk samples after reset, 0 with X
    clk insertion delay limit 350 ps: met
    SLVT 1.49 % of the cells and 2.35 % of their area, limit 32 %: within
    view check: every item passed in views

Every read port of the density table has +110.0 ps or more of setup slack at
SS, with no exception on any of its paths:

.. list-table::
   :header-rows: 1

   * - port
     - slack (ps)
     - worst path
   * - 0
     - +180.0
     - ``port[0].index_ring[1]`` to ``port[0].column[5].selected[3]``
   * - 1
     - +201.7
     - ``port[1].index_ring[0]`` to ``port[1].column[6].selected[0]``
   * - 2
     - +237.9
     - ``port[2].index_ring[0]`` to ``port[2].column[2].selected[8]``
   * - 3
     - +110.0
     - ``port[3].index_ring[0]`` to ``port[3].column[1].selected[2]``
   * - 4
     - +200.3
     - ``port[4].index_ring[2]`` to ``port[4].column[7].selected[3]``
   * - 5
     - +261.9
     - ``port[5].index_ring[1]`` to ``port[5].column[7].selected[3]``

Rebuild
-------

The build ran on 8 threads with other runs beside it for most of its time:
synthesis to the tree 16 minutes, routing 43, the ECO stage 18, fill and GDS
1, and views 5. A sign-off run took about 20 minutes. The ``make signoff`` of the build was
started with ``--release --record``, which sign-off refuses together, so the
record and the release were run again on their own on the same build.

The build folder was empty when the build began, at commit 22d53c2. It was
stopped and started again at commit 0c43ecf (the fanout bound and slew margins,
after run r12 had shown the cost of the bound of 40) and at 6be1c91 (the ECO
stage's hold margin), and each start reused only the stages whose inputs had
the same content: synthesis to scan insertion the first time, everything up to
detailed routing the second.
