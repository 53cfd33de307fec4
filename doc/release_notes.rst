Release notes of the isolation unit
===================================

``isolation_unit`` is one flat hard macro of the endcap calorimeter trigger,
built on ASAP7 at 1.122 GHz, and the trigger processor die places six copies
of it. Each release is a commit whose build from a clean checkout passed
``signoff run ... --release`` with SIGNOFF PASS and then the project's own
checks. Every release keeps the die of 158.112 by 105.84 um, the signal pins
and the eight SRAM places of release 1.0, and the abstract
``isolation_unit.lef`` of all six releases is the same file (SHA-256
52a2652368c99b4a).

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run
     - change
     - sign-off configuration
   * - 3.1
     - 987cbb1
     - r19
     - a new layout with ``seed_ready`` low at every edge at which the core
       reset acts
     - ``signoff/isolation_unit.toml``, as for 3.0
   * - 3.0
     - 67dc77d
     - r18
     - a new base layout with clock gates on the SRAM clock pins, the density
       table's entries and the SRAM output registers, and the zero-energy
       rule in the RTL
     - ``signoff/isolation_unit.toml``, ``[frozen]`` on the frame of 1.1,
       with goals on power, cell area, setup and hold
   * - 2.1
     - 86856c5
     - r16
     - the zero-energy rule as a metal-only ECO from 18 spares of 2.0
     - ``signoff/isolation_unit_eco.toml``, ``[frozen]`` on the 2.0 database
   * - 2.0
     - 1138cd6
     - r15
     - a new base layout with the pass-bit rule in the RTL, on the frame of
       1.1, with 544 spare cells
     - ``signoff/isolation_unit.toml``, ``[frozen]`` on the frame of 1.1
   * - 1.1
     - 6f92a0e
     - r14
     - the pass-bit rule as an ECO on the routed database of 1.0, and views
       with the derates
     - ``signoff/isolation_unit_eco.toml``, ``[frozen]`` on the 1.0 database
   * - 1.0
     - 1739610
     - r13
     - first release
     - ``signoff/isolation_unit.toml``

Figures
-------

The figures are sign-off's (signoff 1.6d) on the run named in each column,
with extracted parasitics and 5% OCV. Setup is the worst path of the mode and
hold the worst of both modes. Paths through the SRAMs are timed with the
kit's typical-only SRAM view and a 10% derate, so every figure that rests on
them is an estimate, as are the power and the drop, which include 3 mW per
SRAM on top of its Liberty view. Cell area is the standard-cell area without
taps and fill.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run r13)
     - 1.1 (run r14)
     - 2.0 (run r15)
     - 2.1 (run r16)
     - 3.0 (run r18)
     - 3.1 (run r19)
   * - setup, ``func``, SS and FF
     - +52.5, +257.6 ps
     - +52.3, +257.6 ps
     - +62.7, +258.2 ps
     - +62.7, +258.1 ps
     - +58.4, +271.3 ps
     - +63.4, +258.8 ps
   * - setup, ``shift``, SS and FF
     - +714.9, +792.8 ps
     - +714.9, +792.8 ps
     - +694.9, +783.3 ps
     - +694.9, +783.3 ps
     - +704.9, +787.3 ps
     - +688.3, +781.3 ps
   * - hold, SS and FF
     - +21.4, +4.009 ps
     - +21.4, +4.009 ps
     - +24.8, +8.1 ps
     - +23.0, +8.1 ps
     - +24.0, +5.3 ps
     - +24.9, +5.5 ps
   * - power at the workload, TT
     - 87.45 mW
     - 87.45 mW
     - 87.48 mW
     - 87.48 mW
     - 51.36 mW
     - 51.41 mW
   * - cell area
     - 6,435 um2
     - 6,435 um2
     - 6,541 um2
     - 6,541 um2
     - 6,321 um2
     - 6,283 um2
   * - placed cells, taps and fill aside
     - 47,381
     - 47,385
     - 48,275, of which 544 spares
     - 48,275, of which 18 spares in use
     - 45,573, of which 544 spares
     - 45,242, of which 544 spares
   * - hold buffers (``make measure-routed``)
     - 974
     - 974
     - 1,303
     - those of 2.0, since the ECO adds and removes no cell
     - 486, within the bound of 600
     - 484, within the bound of 600
   * - static drop, VDD and VSS (TT)
     - 1.61%, 1.84%
     - 1.61%, 1.84%
     - 1.61%, 1.83%
     - 1.61%, 1.83%
     - 0.89%, 1.04%
     - 0.92%, 1.01%
   * - wire length
     - 304,109 um
     - 304,153 um
     - 304,401 um
     - 304,769 um
     - 307,917 um
     - 304,864 um

Release 3.1
-----------

Release 3.1 is a new layout of the RTL on main that mends one fault of the
core reset. In 3.0 ``seed_ready`` was a register that the synchronized reset
cleared, so it was still high at the first edge at which the reset acts (edge
A + 2, with A the first edge that samples ``rst_n`` low), and a seed offered
there completed the handshake with logic in reset. From 3.1 the port is the
ready register AND NOT the synchronized reset, and it is low at edges A + 2
to E + 2 (*Interface of the isolation unit*, Core reset alone). The locked
testbench checks the port from edge A + 2 in its runs ``core_reset`` and
``ring_reset``, which fail on the RTL of 3.0.

For the die, the port's clock-to-output now starts at the core reset
synchronizer, 296.8 ps rising in the FF view against 227.6 ps in 3.0, and the
views are renewed. The pins, the abstract, the frame and the spares are those
of 3.0.

The release is commit 987cbb1. Its build is run r19
(``runs/r19_seed_ready.rst``), and the release build was a clean clone of
that commit with an empty build folder, which ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` (``runs/release_3.1.rst``). The clock tree stage of
r18 tapped the early branch of the input registers 14 ps late on the new
placement, so r19 gives that branch a hub buffer at the centre of its branch
buffers and tries five root cells at each trunk tap. Sign-off's goals and the
project's bound of 600 hold buffers are met (484).

Release 3.0
-----------

Release 3.0 is a new base layout of the RTL on main that recovers power. Each
SRAM clock pin has a clock gate of its own (``ICGx4``), enabled by the macro's
read or write enable and placed beside the pin as its leaf driver. Each
density table entry has a shadow gate and an active gate in place of the
enable multiplexers, and each SRAM output register is clocked only in the
cycle after a read. The zero-energy rule of 2.1 is part of the RTL. The
frame, pins, grid, SRAM places and 34 spare clusters are those of 2.0, and the
abstract is the same file. Power at the workload falls from 87.48 to
51.36 mW, the SRAM clock pins from 48.3 to 10.9 mW, and the hold buffers from
1,303 to 486, none of them on the table's copy.

The release is commit 67dc77d. Its build is run r18
(``runs/r18_hold_chain.rst``), and the release build was a clean clone of
that commit with an empty build folder, which ran ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` (``runs/release_3.0.rst``). Sign-off's goals of
``power_mw`` at most 60.0, ``cell_area_um2`` at most 6,600, setup at SS of at
least +47.5 ps and hold of at least +4.0 ps are met, and so is the project's
bound of 600 hold buffers.

The first build of 3.0, run r17 at commit f3dcfac
(``runs/r17_power_recovery.rst``), passed sign-off with ``--release`` but held
760 hold buffers, so ``make measure-routed`` failed on it. Two buffers a bit
ended on the port registers of the cell streams and seeds, whose inputs have
no hold budget from the mean clock arrival, and about half of the SRAM write
data bits took one. Run r18 changes only the clock tree stage: the port
registers and the registers that copy them hang on an early branch tapped
from the trunk, the SRAM write gates are tapped from the trunk ahead of it,
and the shift links run from the latest leaves to the earliest.

Release 2.1
-----------

Release 2.1 changes one rule of the function in the metal layers alone. From
2.1 ``relative_pass`` (bit 21) is 0 when the seed's cluster energy is 0, and
``isolated`` (bit 22) follows (*Interface of the isolation unit*, Pass bits).
The change is an ECO on the final database of release 2.0. It takes 18 of the
544 spares into use as a 16-input zero detect, the register ``energy_zero_4``
(the spare flop ``spare_c05_SDFHx1_0``, spliced into scan chain 7 on the clock
leaf of its neighbours) and two AND gates in front of the result flops of bits
21 and 22. No cell is added, removed, moved or resized. The 42 changed nets
are routed on M2 to M5 in a session of their own, in which every other net is
held as special wiring, and M6 to M9 keep every shape of 2.0 (sign-off's
``frozen``). *Integration notes*, Release 2.1, gives the views, masks, spares
and scan chain that change for the die.

At its commit the RTL, bench, model and ``design.json`` of 2.1 are the patch
``eco/energy_zero.patch``, which ``make eco-sources`` applies to a copy in
``build/eco/``, and ``mk/eco.mk`` applies the committed mapping
``eco/energy_zero_spares.tsv`` to the 2.0 database. Five keep-outs on M3
(``eco/route_keepouts.tsv``) cover corners that the router left too close to
held wiring. The patch, mapping, ECO scripts, ``mk/eco.mk``,
``signoff/isolation_unit_eco.toml`` and the views in ``eco/views/`` left main
at commit afd2ffd, which took the rule into the RTL, and they are built at
86856c5.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
   * - release commit
     - 86856c5
   * - build
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout
       of 86856c5 with an empty build folder, which builds and signs off
       release 2.0 and then the ECO (``make signoff-eco``) in ``build/eco/``
   * - run
     - r16, on the final database of run r15
   * - sign-off
     - SIGNOFF PASS with ``--release``, 32 checks (antenna and levels not
       applicable), and ``make signoff-eco: every check passed``
   * - views
     - ``eco/views/`` at 86856c5, with the derates in the setup and hold arcs
   * - records
     - ``runs/release_2.1.rst`` (sign-off summary, checksums, CI),
       ``runs/r16_eco_spares.rst`` (mapping, route, keep-outs, timing, DRC
       draws), ``runs/r16_drc_windows.txt``
   * - picture
     - ``runs/release_2.1_layout.png``, drawn by ``make eco-map`` at 86856c5

The release build ran in two parts. The clean clone that built release 2.0
from an empty build folder (``make views THREADS=8`` at 4ec8fc2) ran ``make
signoff THREADS=8 SIGNOFF_ARGS="--release -j 8"`` at 1df9970, which gave
SIGNOFF PASS for 2.0 and passed its project checks. Its 2.1 part was stopped,
because the patched copy lacked ``doc/``, which the view check reads. At
86856c5 ``make signoff-eco THREADS=8 SIGNOFF_ARGS="--release -j 8"`` built
the ECO from the 2.0 database and signed it off. ``.ci/run`` on a clean clone
of 86856c5 with an empty ``HOME`` passed ``make check`` (7 steps, the
function checks of 2.1 on the patched copy included) in 712 s.

The bench run ``zero_energy`` fails on the 2.0 RTL, the model has tests of
the rule, and both faults of the changed lines (``energy_zero_without_bit_15``,
``energy_zero_one_stage_late``) were caught. Coverage was 100% and the
mutants 28 of 30 and 18 of 20 on the patched RTL. The scan shift simulation
passed with the spare flop in chain 7 (925 flops), and the spare report,
floorplan check and measurements take it out of the set-aside by the mapping.
``make spare-faults-eco`` and ``make verify-spare-faults-eco`` caught every
planted fault.

Open items of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The ECO route holds other nets as special wiring, against which the router
  does not keep the corner spacing of M3. The five keep-outs were found from
  sign-off's ``routing`` markers over two routes, and a later change can need
  others.
* Sign-off's DRC draws 36 of 176 windows, and its default draw holds none of
  the 9 windows of the changed wiring. Thirty-two further draws checked 8 of
  them without a marker outside the stock list. Window (15,0) on the south
  edge was never drawn.
* Sign-off's hold at SS is +23.0 ps against +24.8 ps in 2.0, on the path from
  ``scan_in[7]`` to the first flop of chain 7, far from the change. The cause
  was not traced. Every other slack is within 0.1 ps of 2.0's.
* A second draw of mutants (``--seed 2``) on the patched RTL caught 25 of 30
  over all modules, under the bar of 26. Its eight survivors lie in code that
  2.1 does not change and have no better test. The draw of record passes.
* The spare report checks the mapped connections, not that the 18 gates
  compute the zero detect, which sign-off's ``equiv`` and ``rtl`` cover.
  ``eco/edit.py`` reads the mapping with a looser parser than the project's
  checks, so a mapping that the edit accepts can still fail them.
* The scan shift simulation of 2.1 drives ``clk`` and ``ring_clk`` in phase,
  so a spare flop on the wrong one of the two would still shift. Only the
  floorplan check's trace of each chain's clock catches that.
* In the patched copy ``make verify-faults`` cannot plant its
  ``measure_clock`` fault, which needs the global-placement database that
  only the 2.0 build holds. It also skips the two planted faults of the flow's
  own constraint check, which takes every ``spare_*`` flop as unclocked and so
  fails on the 2.1 database. Both kinds are caught on the 2.0 build.
* The pattern generator's view of the longer chain 7 was not exercised, and no
  path of the ECO was simulated with delays.

Release 2.0
-----------

Release 2.0 is a new base layout of the RTL that carries the pass-bit rule of
release 1.1, built from the start by the flow on main and signed off by the
one configuration ``signoff/isolation_unit.toml``. It drops into the die in
place of 1.1. The floorplan reads the die, the rows, every signal pin shape and
the eight SRAM places from ``floorplan/isolation_unit_frame.def``, which
``make frame`` wrote from the final database of 1.1, and sign-off's
``frozen`` holds pins, pin order, outline and SRAM places to that frame. After
the placement stage's tie repair, 34 clusters of 16 LVT spare cells (two scan
flops and fourteen gates, every input on the cluster's own tie cell, every
output open) are placed and fixed, 544 ``spare_*`` cells in all, which the
flow and the project's checks set aside by name. *Integration notes*, Release
2.0, says where they are. Setup and hold repair aim above the goals of +47.5
and +4 ps from the clock tree on.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
   * - release commit
     - 1138cd6, with the flow of 05e8811
   * - build
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout
       of 1138cd6 with an empty build folder
   * - run
     - r15
   * - sign-off
     - SIGNOFF PASS with ``--release``, 32 checks (antenna and levels not
       applicable), ``frozen`` with 0 changes against the frame, and ``make
       signoff: every check passed``
   * - views
     - ``views/`` at 1138cd6 (committed at 902c19b), with the derates in the
       setup and hold arcs
   * - records
     - ``runs/release_2.0.rst`` (sign-off summary, checksums, CI),
       ``runs/r15_spares.rst`` (frame, spares, repair, figures against r13 and
       r14), ``runs/r15_power_budget.txt``
   * - picture
     - ``runs/release_2.0_layout.png``, drawn by ``flow/unit_map.py``

The release build was a clean clone with an empty build folder, which ran
``make views THREADS=8`` at 05e8811 and then, brought forward to 1138cd6,
the command above. Its netlist, views, GDS and SPEF equal those of the working
build of run r15 byte for byte, the GDS and SPEF with their dates left out.
``.ci/run`` on a clean clone of commit 22c9580 with an empty ``HOME`` passed
``make check`` (5 steps) in 829 s.

``runs/r15_power_budget.txt``, written by ``scripts/power_budget.py`` from
sign-off's power run of r15, splits the 87.48 mW. The 16 SRAM clock pins take
every edge of ``clk`` and draw 48.3 mW at 1.345 pJ an edge. The rest of the
SRAMs, with the 3 mW each that sign-off adds, draws 24.1 mW, the flops
5.9 mW, the other logic 4.1 mW, the clock tree 3.9 mW and leakage 1.1 mW.
Release 3.0 is planned against these figures.

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* Repair above the goal at every stage costs 1,303 hold buffers against 974
  in run r13 (755, 487 and 61 at the clock tree, global route and ECO stage).
* The 1,120 functional hold buffers were not sorted by cause. In r13 most of
  them lay between a density table ``shadow`` entry and its ``active`` copy,
  and the worst hold path of r15 at FF is such a pair again.

Release 1.1
-----------

Release 1.1 changes one rule of the function. When ``stream_error`` (bit 61
of a result) is set, ``absolute_pass``, ``relative_pass`` and ``isolated``
are 0, so a seed of a broken event is never reported isolated (*Interface of
the isolation unit*, Frames). Release 1.0 leaves those bits unspecified. The
RTL and flow of 1.0 are unchanged in 1.1, and ``make`` there rebuilds the
netlist and views of 1.0 to the checksums of the 1.0 release record, and its
GDS and SPEF to the same content with the dates left out. The change of one
line in the result stage is a patch that ``make eco-sources`` applies to a
copy in ``build/eco/``. An ECO script adds an inverter and three AND gates
beside the pass-bit registers of the 1.0 database, moves, resizes or removes
no cell, and reroutes 8 nets. The Liberty views of 1.1 carry the constraints'
5% derates in their setup and hold arcs, which those of 1.0 lack
(*Integration notes*, Release 1.1).

On main the rule is part of the RTL since commit 197ced2. The ECO with its
patch, script, configuration and views fits only the routed database of 1.0
and would apply the change a second time, so it left main and stays at
6f92a0e.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
   * - release commit
     - 6f92a0e
   * - build
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout
       of 6f92a0e with an empty build folder, which builds and signs off
       release 1.0 and then the ECO (``make signoff-eco``) in ``build/eco/``
   * - run
     - r14, on the routed database of run r13
   * - sign-off
     - SIGNOFF PASS with ``--release`` for 1.0 (31 checks) and for the ECO
       (32 checks, antenna and levels not applicable), with ``[frozen]``
       keeping placement, pins, outline and clock tree of 1.0
   * - views
     - ``eco/views/`` at 6f92a0e, with the derates in the setup and hold arcs
   * - records
     - ``runs/release_1.1.rst`` (sign-off summaries, checksums, build time),
       ``runs/r14_eco.rst`` (the ECO, its bounds, timing against 1.0)
   * - picture
     - ``runs/release_1.1_eco.png`` with its generator ``scripts/eco_map.py``,
       both at 6f92a0e

The release build was a clean clone that ran ``make views THREADS=8`` at
0b7febf and then the command above, reusing the stages of 1.0 by content. The
ECO took 17 minutes against 83 for the full build of 1.0. A bench run fails on
the 1.0 RTL (``BENCH FAIL cycle 1717: result of event 2 seed 0 ... differs in
0000000000700000``), and a model test and two faults on the changed line go
with it. At 6f92a0e ``make check`` also ran the ECO configuration's function
checks, and it passed on a clean clone in 15.5 and 19.3 minutes, each time
with a sign-off run beside it.

Release 1.0
-----------

Release 1.0 is the first release: the flow of commit 6be1c91 on the RTL
frozen at commit 4e16ad4, and the views that its release build wrote into
``views/``. Its build, run r13, closed timing at the causes that run r08 had
shown. The chains are stitched again after the clock tree by leaf buffer, and
hold is repaired after the tree to the constraints, at global route to 7 ps
over them and in the ECO stage to 4 ps on extracted parasitics, for 974 hold
buffers where r08 had 4,395. The placement stage bounds fanout at 64, global
route repairs slew to 30% below the limit, and the SRAM clock taps find their
leaf buffers once.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
   * - release commit
     - 1739610, with the flow of 6be1c91
   * - build
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout
       of 1739610 with an empty build folder
   * - run
     - r13
   * - sign-off
     - SIGNOFF PASS with ``--release``, 31 checks (frozen, antenna and levels
       not applicable)
   * - views
     - ``views/`` at 1739610, without on-chip variation
   * - records
     - ``runs/release_1.0.rst`` (sign-off summary, checksums, build time),
       ``runs/r13_closure.rst`` (hold buffers, large nets, ECO stage, DRC
       marker classes against r08)
   * - picture
     - ``runs/layout.png``

The release build began from an empty build folder at commit 22d53c2 with
``make signoff THREADS=8``. It was stopped and started again at 0c43ecf and at
6be1c91, and each start reused only the stages whose inputs had the same
content. Sign-off refuses ``--release`` and ``--record`` together, so
``--record``, which wrote ``runs/signoff.csv``, and ``--release`` were run on
their own on the same build.

The Liberty views of 1.0 carry no on-chip variation, because
``write_timing_model`` does not apply the constraints' derates. A top level
that times 1.0 through them adds the margins of the margin table in
*Integration notes*, Views. From release 1.1 the setup and hold arcs carry
the derates.
