Integration notes
=================

The trigger processor die carries six copies of ``isolation_unit``, one per
phi wedge. Each copy is the same hard macro with the same views. It is placed
as a block with signal pins on all four edges and supply pins on M9, and the
die times it through its Liberty views.

The sections Release 3.1, Release 3.0, Release 2.1, Release 2.0 and Release
1.1 give the figures of runs r19, r18 (with r17 where named), r16, r15 and
r14, and the section Power those of run r19. The other sections from Views on give those of run r13 (release 1.0),
and each of their tables names that run and its report, since the later
releases keep the block's outline, pins, supplies and clocks. The README's
table of targets gives the figures of releases 3.1 and 3.0.
Each table names the run and the report it is read from, so that the figures
can be renewed from a later run. Report paths are relative to
``build/isolation_unit/``, and sign-off figures are read from
``build/signoff/isolation_unit/report.json``. Limits are the specification's.

Release 3.1
-----------

Release 3.1 replaces release 3.0 in the die with the same abstract, pins,
supply pins and spare clusters. One behaviour at the ports changes:
``seed_ready`` is low at every edge at which the core reset acts, edges
``A + 2`` to ``E + 2`` (*Interface of the isolation unit*, Core reset alone),
where 3.0 still took a seed at edge ``A + 2``. The port is now the ready
register AND NOT the synchronized core reset, so its clock-to-output starts at
the reset synchronizer. At the load of the views' constraints it is 296.8 ps
rising at FF, against 227.6 ps in 3.0, and the die's setup budget of 360 ps
on the port is kept (sign-off ``slack``, run r19).

.. list-table::
   :header-rows: 1

   * - view
     - release 3.0 (commit 67dc77d)
     - release 3.1 (commit 987cbb1)
   * - abstract
     - ``views/isolation_unit.lef``
     - the same file
   * - Liberty, SS and FF
     - ``views/isolation_unit_ss.lib``, ``_ff.lib`` of 67dc77d
     - ``views/isolation_unit_ss.lib``, ``_ff.lib``, new arc values, with the
       derates in the setup and hold arcs
   * - constraints, by mode and corner
     - ``views/isolation_unit_*_*.sdc`` of 67dc77d
     - the same constraints with the mean clock arrivals of the 3.1 database
   * - GDS, netlist, SPEF
     - recorded by checksums in ``runs/release_3.0.rst``
     - recorded by checksums in ``runs/release_3.1.rst``

The mean clock arrival that the port budgets count from, without a driver at
the clock pin, moves from 220.2 to 203.9 ps at SS and from 150.0 to 137.8 ps
at FF (the views' constraints of 3.0 and 3.1), so the top's tree must take
the figures of the new views. Inside the block the insertion delay at SS is
239 to 314 ps to the flip-flops, 282 to 285 ps to the SRAM read clock pins and
217 to 220 ps to the write clock pins (``make measure-routed``, run r19). The
registers of the cell stream and seed inputs are clocked 27 to 6 ps before
the mean at SS (the flow's timer at the tree stage).

Release 3.0
-----------

Release 3.0 is a new base layout of the RTL on main that draws 51.4 mW at the
workload against 87.5 mW in release 2.0 (sign-off ``power``, TT, runs r18 and
r15). It replaces release 2.1 in the die with the same abstract: the die,
rows, signal pin shapes, SRAM places, supply pins and 34 spare clusters are
those of 2.0, and ``views/isolation_unit.lef`` is byte-identical to that of
2.0 and 1.1. The function is that of release 2.1, whose zero-energy rule is
now part of the RTL, so the result words do not change.

.. list-table::
   :header-rows: 1

   * - view
     - release 2.1 (commit 86856c5)
     - release 3.0
   * - abstract
     - ``views/isolation_unit.lef``
     - the same file
   * - Liberty, SS and FF
     - ``eco/views/isolation_unit_ss.lib``, ``_ff.lib``
     - ``views/isolation_unit_ss.lib``, ``_ff.lib``, new arc values, with the
       derates in the setup and hold arcs
   * - constraints, by mode and corner
     - ``eco/views/isolation_unit_*_*.sdc``
     - ``views/isolation_unit_*_*.sdc``, the same constraints with the mean
       clock arrivals of the 3.0 database
   * - GDS, netlist, SPEF
     - ``build/eco/build/isolation_unit/``
     - ``build/isolation_unit/``, recorded by checksums in
       ``runs/release_3.0.rst``

Each SRAM clock pin now has its own clock gate, so the macros draw clock
power only in the cycles in which they are read or written. The supply
current of a copy therefore follows the frame. The table below gives the
clock gate enables by frame cycle on the bench's workload (``make
frame-activity``, 18 frames, whose table counts by the RTL's frame counter,
one cycle behind the frame cycles used here) and the power of each phase, estimated from the
frame means of the sign-off power run of r17. Each SRAM read in a cycle adds
3.02 mW, and the engines' 2.86 mW fall in the 343 cycles in which their gates
are open (4.2 mW while open). The other 39.4 mW, the SRAM writes among them,
are taken as flat over the frame, so the phase figures are estimates.

.. list-table:: Power over the frame, run r17 (TT, 0.7 V)
   :header-rows: 1

   * - frame cycles
     - SRAMs read a cycle
     - SRAMs written a cycle
     - engine gates open
     - power (mW)
     - current (mA)
   * - 0 to 18
     - 0
     - 0.8
     - 0, and 6 in cycles 17 and 18
     - 39
     - 56
   * - 19 to 354
     - 4.4 to 4.8, and 6 in cycles 91 to 106 and 260 to 274
     - 0.8
     - 6
     - 57 to 58, and 62 with six reads
     - 81 to 83, and 88 with six reads
   * - 355 to 359
     - 0
     - 0.8
     - 6
     - 44
     - 62
   * - 360 to 503
     - 0
     - 0.8
     - 0
     - 39
     - 56

The six copies on the die run the same frame, so their currents step up
together by about 155 mA at frame cycle 19 and down again at 355, once every
504 cycles (449 ns). In release 2.0 the current of a copy was flat at about
125 mA. The static drop of a copy at its mean power is 1.04% (sign-off ``ir``,
run r18). The drop at the step is not analysed, because sign-off's analysis
is static.

Inside the block the insertion delay at SS is 249 to 340 ps to the
flip-flops, 292 to 316 ps to the eight SRAM read clock pins and 237 to 243 ps
to the eight write clock pins, behind their gates (``make measure-routed``,
run r18). The mean clock arrival that the port budgets count from, without a
driver at the clock pin, moves from 194.3 to 220.2 ps at SS and from 131.4 to
150.0 ps at FF (the views' constraints of releases 2.0 and 3.0), so the top's
tree must take the later figures from the new views. The port budgets
themselves are unchanged. The registers of the cell stream and seed inputs
are clocked about 25 ps before that mean at SS, so the Liberty views of 3.0
ask less hold and more setup of those inputs than the views of 2.0, by about
that amount, within the budgets.

Release 2.1
-----------

Release 2.1 changes one rule of the function in the metal layers alone and
drops into the die in place of release 2.0 with the same abstract. From
release 2.1 ``relative_pass`` (bit 21) is 0 when the seed's cluster energy
``Ec`` is 0, and ``isolated`` (bit 22) follows (*Interface of the isolation
unit*, Pass bits). Release 2.0 reports a seed without cluster energy and with
an empty annulus as isolated. No other field of the result word, and no
result timing, changes.

The change is an ECO on the routed database of release 2.0 (run r16). It
takes 18 of the 544 spare cells into use and adds, removes, moves and resizes
no cell, so every base layer, the fill and the taps are those of 2.0. A
16-input zero detect of ``seed_field[3][15:0]`` feeds the spare flop
``spare_c05_SDFHx1_0``, which is the register ``energy_zero_4``, and its
``QN`` clears bits 21 and 22 through two spare AND gates in front of their
result flops. The 42 changed nets are routed on M2 to M5, so the masks M1 to
M5 and V1 to V4 change, M1 only where a ``VIA12`` lands on a cell pin, and
V5 to V9, M6 to M9 and Pad keep every shape of 2.0 (sign-off's ``frozen``).

.. list-table::
   :header-rows: 1

   * - view
     - release 2.0
     - release 2.1
   * - abstract
     - ``views/isolation_unit.lef``
     - ``eco/views/isolation_unit.lef``, the same file
   * - Liberty, SS and FF
     - ``views/isolation_unit_ss.lib``, ``_ff.lib``
     - ``eco/views/isolation_unit_ss.lib``, ``_ff.lib``, with the derates in
       the setup and hold arcs. 193 of 1,106 tables at SS and 195 at FF
       differ. The largest change is the clock-to-output of ``result_data[48]``
       (+3.1 ps at SS, +1.3 ps at FF), whose clock leaf gained the spare flop
       and was routed again.
   * - constraints, by mode and corner
     - ``views/isolation_unit_*_*.sdc``
     - ``eco/views/isolation_unit_*_*.sdc``, the mean clock arrival of
       ``clk`` at SS 194.262 ps against 194.253 ps
   * - GDS, netlist, SPEF
     - ``build/isolation_unit/``
     - ``build/eco/build/isolation_unit/``, recorded by checksums that leave
       the GDS and SPEF write dates out

The spares in use are ten in cluster ``c05`` (both OR2, NOR2, NAND2 and AND2,
the AO22 and ``SDFHx1_0``), six in ``c11`` (both NOR2, AND2 and NAND2) and
both AND2 of ``c17``, as ``eco/energy_zero_spares.tsv`` lists them. The
other 526 stay tied and open, with ``dont_touch`` on their gates, ties and
tie nets, the tie nets of ``c05``, ``c11`` and ``c17`` included. With two
AND2 and two NOR2 and NAND2 gone from the clusters nearest the result stage,
every standard cell is still within 44.5 um of an unused AND2 and within
38.2 um of an unused NOR2 or NAND2; the other types keep the distances of
2.0 (``make spare-report`` with the mapping).

The spare flop joins scan chain 7 between ``seed_field[4][0]`` and
``seed_field[4][14]``, which sit on the same clock leaf
(``clknet_leaf_12_u_result_stage.result_clk``), so chain 7 grows from 924 to
925 flops and the block from 7,540 to 7,541 scan flops. Its ``QN`` drives the
next ``SI``, so the chain inverts once more after it. A pattern generator
must take the chains from ``reports/4_cts_scan_chains.txt`` of the ECO
build. The scan ports, the chain count and the shift timing are those of
2.0.

Release 2.0
-----------

Release 2.0 is a new base layout of the RTL that carries the pass-bit rule of
release 1.1, with spare cells for later changes in the metal layers alone. It
replaces release 1.1 in the die without a change to the die's floorplan or
routing. The die (158.112 by 105.84 um), the rows, every signal pin shape and
the eight SRAM places are read from ``floorplan/isolation_unit_frame.def``,
which ``make frame`` wrote from the final database of release 1.1. The grid
and its M9 supply pins come from the same settings as in 1.1, and the
abstract ``views/isolation_unit.lef`` is byte-identical to that of 1.1.

.. list-table::
   :header-rows: 1

   * - view
     - release 1.1 (commit 6f92a0e)
     - release 2.0
   * - abstract
     - ``eco/views/isolation_unit.lef``
     - ``views/isolation_unit.lef``, the same file
   * - Liberty, SS and FF
     - ``eco/views/isolation_unit_ss.lib``, ``_ff.lib``
     - ``views/isolation_unit_ss.lib``, ``_ff.lib``, new arc values, with the
       derates in the setup and hold arcs as in 1.1
   * - constraints, by mode and corner
     - ``eco/views/isolation_unit_*_*.sdc``
     - ``views/isolation_unit_*_*.sdc``, the same constraints with the mean
       clock arrivals of the 2.0 database
   * - GDS, netlist, SPEF
     - ``build/eco/build/isolation_unit/``
     - ``build/isolation_unit/``, recorded by checksums that leave the GDS and
       SPEF write dates out

Spare cells
~~~~~~~~~~~

The layout holds 34 clusters of spare cells, 544 spares in all, each cluster
with its own tie cell. Every spare is an LVT cell whose inputs are tied low
and whose outputs are open, so the spares draw only leakage.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - names
   * - ``SDFHx1`` (scan flop, clock, data, ``SI`` and ``SE`` tied low)
     - 2
     - ``spare_cNN_SDFHx1_0``, ``_1``
   * - ``INVx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2 each
     - ``spare_cNN_INVx2_0`` and so on
   * - ``XOR2x1``, ``AO22x1``
     - 1 each
     - ``spare_cNN_XOR2x1_0``, ``spare_cNN_AO22x1_0``
   * - ``TIELOx1``, driving net ``spare_cNN_low``
     - 1
     - ``tie_spare_cNN``

Clusters ``c00`` to ``c29`` stand on a grid of 6 columns by 5 rows over the
standard-cell area under the SRAM row, at a pitch of about 25.6 by 13.2 um,
numbered from the south-west corner along each row. Clusters ``c30`` to
``c33`` stand in the four channels between the SRAMs of each pair, at the
middle of the SRAM height. Each cluster spans two rows and about 4 um. The
largest distance from a standard cell to the nearest cluster is 35.5 um, on
the north edge between SRAM pairs, and 99% of the cells lie within 25.6 um of
one (run r15, ``make spare-report``).

``make spare-report`` lists every spare with its cell, place, orientation and
the net on each pin, and fails if a spare output is connected or an input is
off its cluster's tie net. A metal-only change takes the spare from that list,
moves the inputs that it needs from ``spare_cNN_low`` to its own nets and
connects the output. The spares stay where they are, fixed, and no base layer
changes. The tie cells, the tie nets and the spare gates carry ``dont_touch``,
which the database also applies to connections (ODB-0369), so the change
clears it on the cells and nets that it rewires. The spare flops carry none,
because a ``dont_touch`` flop stops the clock tree builder. A register made
from a spare flop joins its nearest scan chain by metal: its ``SI`` takes the
``QN`` of the chain flop before it, its ``QN`` drives the ``SI`` of the flop
after it, and ``SE`` joins ``scan_en``. Its clock comes from the nearest leaf
net of the tree. The scan chain report of the change must then list it, since
the scan shift simulation checks every chain from the reports.

Release 1.1
-----------

Release 1.1 changes one rule of the function and the timing views. From
release 1.1 a result whose ``stream_error`` bit (61) is set has
``absolute_pass``, ``relative_pass`` and ``isolated`` at 0 (*Interface of the
isolation unit*, Frames). Release 1.0 leaves them unspecified, so a seed of a
broken event could be reported isolated. The ports, the pin places, the
abstract, the result timing and the other fields of the result word do not
change. The result sorter may therefore take ``isolated`` as final for every
event.

The change is an ECO on the routed database of release 1.0 (run r14): an
inverter and three AND gates beside the pass-bit registers of the result
stage, with no cell of release 1.0 moved, resized or removed. The die, the
pins, the grid and the clock tree are those of release 1.0. The ECO, its
build folder ``build/eco`` and the views in ``eco/views`` are those of commit
6f92a0e. From release 2.0 the rule is part of the RTL, and the views are
written by ``make views`` into ``views/``. For release 1.1 the top level
replaces these files:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.0
     - release 1.1
   * - Liberty, SS and FF
     - ``views/isolation_unit_ss.lib``, ``_ff.lib``
     - ``eco/views/isolation_unit_ss.lib``, ``_ff.lib``, with the derates in
       the setup and hold arcs (see On-chip variation in the timing views)
   * - constraints, by mode and corner
     - ``views/isolation_unit_*_*.sdc``
     - ``eco/views/isolation_unit_*_*.sdc``, the same constraints with the
       mean clock arrivals of the ECO database
   * - abstract
     - ``views/isolation_unit.lef``
     - ``eco/views/isolation_unit.lef``, equal to that of release 1.0
   * - GDS, netlist, SPEF
     - ``build/isolation_unit/``
     - ``build/eco/build/isolation_unit/``, written without dates

With the derated Liberty of release 1.1 the top level adds no margin of its
own at the block's inputs. The output rows of the margin table under Views
still apply, because the clock-to-output arcs carry no derates.

Views
-----

``make views`` writes the hand-off views from the final database
(``build/isolation_unit/6_final.odb``) into ``build/isolation_unit/views/``,
and copies the text views into ``views/``, where they are committed. The
netlist, the parasitics and the layout stay in the build, because the
repository holds no netlist, SPEF or GDS. The committed views are those of
release 2.0, from the database of finish key ``f2675ec33ffd`` (run r15), and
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

The timing views of release 1.0 hold the block's timing at their corner without on-chip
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
     - 20.2
     - 20.4
     - 12.0
     - 12.2
   * - ``seed_valid``, ``seed_data``
     - 19.0
     - 19.2
     - 11.4
     - 11.5
   * - ``ring_in``, ``ring_shift``, ``ring_load``
     - 20.4
     - 15.1
     - 12.6
     - 10.1
   * - ``scan_in``
     - 18.9
     - 19.4
     - 11.6
     - 11.9
   * - ``scan_en``
     - 163.6
     - 78.0
     - 91.1
     - 45.4
   * - ``rst_n``, ``ring_rst_n``
     - 13.8
     - none
     - 9.0
     - none
   * - ``result_valid``, ``result_data``
     - none
     - 15.9
     - none
     - 8.6
   * - ``seed_ready``
     - none
     - 15.0
     - none
     - 7.8
   * - ``ring_out``
     - none
     - 14.0
     - none
     - 7.6
   * - ``scan_out``
     - none
     - 14.8
     - none
     - 8.2

On-chip variation in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 the setup and hold arcs of both timing views carry the
block's on-chip variation, which is the derates of its constraints (0.95 early
and 1.05 late on cells and nets, 0.90 and 1.10 on the cell delays of the
SRAM). A top level that times the block through the views therefore needs no
margin of its own on the block's inputs, and the input rows of the margin
table under Views do not apply to these views. The clock-to-output arcs stay
as ``write_timing_model`` wrote them, without derates, because one table
serves the top level's setup and hold alike and cannot hold both derated
values. The top level applies its own derates to them, and the output rows of
the margin table still apply. The clock tree path arcs of ``clk`` and
``ring_clk`` are unchanged as well. The first comment lines of each derated
Liberty file say so and name the derates.

``make views`` writes the views in two stages, each with a key of its own.
``flow/views.tcl`` writes them from the final database into
``build/isolation_unit/raw_views/`` as ``write_timing_model`` gives them. The
derate stage then takes that folder and the database. In one OpenROAD session
for each corner, with that corner alone loaded, every input is timed against
each clock from a delay of zero, once without the derates and once with those
of the corner's ``func`` constraints. The setup figure of an arc is the
arrival at the worst register plus its setup time, less the clock latency to
that register, for each data edge. The hold figure is the hold time plus the
latency, less the arrival. With the derates the data path of a setup figure is
late (1.05) and its clock path early (0.95), and the other way round for hold.
The difference between the two figures is added to every value of the arc's
table, and the derated Liberty files go into ``build/isolation_unit/views/``
with copies of the other files. ``make views`` then copies each text view that
changed into ``views/``. A ``README.md`` beside the views names the source
folder, the database and its finish key, and the figures added. The views of
release 1.1 were derated by the same scripts from the ECO database.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - ``DERATE_SLEW``
     - 80
     - transition at the pins (ps) at which every arc is timed again
   * - ``DERATE_THREADS``
     - ``THREADS``
     - OpenROAD threads of the derate stage

The key of the derate stage changes with the key of the raw views, the derate
scripts, the libraries, the port driver and ``DERATE_SLEW``, and not with
``DERATE_THREADS``. The measured figures are kept in
``build/isolation_unit/derate/`` (``derates_ss.tsv``, ``derates_ff.tsv``), and
the logs are ``logs/7_derate_ss.log`` and ``logs/7_derate_ff.log``. On the ECO
database of run r14 the derate step took about 9 minutes at 8 threads.

Each addition is exact at the figure that the views' check compares, the
routed figure of the arc with no transition at the input and clock pins and
no port driver, which is also how ``write_timing_model`` writes the model. The
model's setup and hold arcs are single values without a slew or load index,
so one addition serves the whole arc. The addition is approximate across the
transitions that a top level gives the pins, because the derates also scale
the delay that a slower transition adds inside the block. The step therefore
times every arc again at a transition of 80 ps on every input and clock pin.
The additions then grow by 0.4 to 1.8 ps at SS and 0.6 to 1.4 ps at FF, and
none shrinks, so at a real transition the views understate the derated
setup and hold by that much at most. Sign-off's port driver
(``BUFx2_ASAP7_75t_R``) gives the data inputs up to 23 ps at SS and 11 ps at
FF, and the clock pins up to 89 ps (``clk``) and 196 ps (``ring_clk``) at SS.
Where the derates move the worst register of a port to another register, the
addition follows the worst register with the derates, so the view still
states the derated requirement.

.. list-table:: Setup and hold added to the views of release 1.1 (run r14, finish key ``8d1eb1b865d5``, ``build/derate/derates_*.tsv``)
   :header-rows: 1

   * - ports
     - setup, SS (ps)
     - hold, SS (ps)
     - setup, FF (ps)
     - hold, FF (ps)
   * - ``cell_front_*``, ``cell_back_*``
     - 20.2
     - 20.4
     - 12.0
     - 12.2
   * - ``seed_valid``, ``seed_data``
     - 19.0
     - 19.2
     - 11.4
     - 11.5
   * - ``ring_in``, ``ring_shift``, ``ring_load``
     - 20.4
     - 15.1
     - 12.6
     - 10.1
   * - ``scan_in``
     - 18.9
     - 19.3
     - 11.6
     - 11.8
   * - ``scan_en``
     - 163.6
     - 78.0
     - 91.1
     - 45.4
   * - ``rst_n``, ``ring_rst_n``
     - 13.8
     - none
     - 9.0
     - none
   * - median of every value
     - 15.9
     - 16.3
     - 9.8
     - 10.1
   * - least of every value
     - 9.8
     - 13.2
     - 6.8
     - 8.9

The rows give the largest addition of each port group. ``scan_en`` arrives
at the last of its scan flip-flops and clock gates about 3.0 ns after the pin
at SS (its setup arc is 2,936 ps without derates), and 5% of that path is most
of its addition. With the derates its worst register for a falling edge moves
from a clock gate of the density table to a register of the crossbar.

``make check-views`` runs the views' check with ``--derated`` on ``views/``
against ``build/isolation_unit/6_final.odb`` and the SPEF of its views. It
compares the setup and hold arcs with the routed figures with the derates and
the clock-to-output arcs with those without, at the tolerances given under
Checking the views. It fails when the ``func`` constraints of a corner set no
derate, since a derated view could not then be told from one without, and its
notes give the largest addition of each port group. The step and the check
compute the routed figure by the same definition in separate scripts, so the
check holds the tables to the database but does not test the definition.
Without the derates that definition agrees with ``write_timing_model`` within
0.01 ps. A Liberty view without the derates fails at every setup and hold
value (1,588 in the views of release 1.0 on the database of run r13, 794 of
them at SS), for example with the following line. ``make verify-view-faults``, which
``make verify-faults`` also runs, puts the SS Liberty of ``raw_views/`` into a
copy of the built views and passes only when ``make check-views`` fails on it
with this line.

.. code-block:: text

   FAIL timing ss: cell_front_tvalid setup rise clk differs from the routed database with the derates: -3.11 ps in the Liberty, 15.05 ps routed (u_cell_input_front.present$_SDFF_PP0_/D), tolerance 0.50 ps

Each constraints file stands alone. It sources no file, and every port delay
that the mode's constraints count from the mean clock arrival at the registers
(``at_mean_arrival``) carries that arrival as a number, so there is one file
for each mode and corner. The second line of each file states the figures,
measured in the views' session of that mode and corner. The files set no
driving cell, like the timing views, because the integrating level drives the
ports from its own cells and a port driver would count into every arc. Without
it the mean arrival of ``clk`` at SS is 45 ps lower than sign-off's, which
puts a buffer on every input. In mode ``shift`` the mean leaves out the
registers behind clock gates, for the reason given above.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``clk`` (ps)
     - ``ring_clk`` (ps)
   * - ``func``, SS
     - 196.74
     - 136.69
   * - ``func``, FF
     - 133.30
     - 100.79
   * - ``shift``, SS
     - 199.32
     - 134.43
   * - ``shift``, FF
     - 136.04
     - 99.61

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
(up to 0.26 ps here). The model builds that table from the arrival at the
port's driver and leaves out the wire from the driver to the pin, which the
check measures at each output (1.0 to 2.3 ps, ``ring_out`` the longest). In
the committed views the setup and hold figures agree within 0.01 ps, and the
clock-to-output within 3.4 ps (``ring_out`` at SS, 2.3 ps of it its wire).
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

Outline
-------

.. list-table:: Outline, run r13
   :header-rows: 1
   :widths: 18 50 32

   * - figure
     - value
     - source
   * - outline (die)
     - 158.112 x 105.840 um, 16,734.6 um2
     - ``DIEAREA`` in ``6_final.def``, ``SIZE`` in
       ``views/isolation_unit.lef``
   * - core
     - 153.792 x 101.520 um, 15,613.0 um2, 2.16 um inside the outline on
       every side
     - ``reports/measure_6_final_cells.txt``
   * - SRAMs
     - eight in a row along the north edge of the core, y 70.08 to 103.68 um
     - ``6_final.def``
   * - utilization
     - 56.28% (cells, taps and SRAMs over the core area)
     - ``reports/measure_6_final_cells.txt``

Coordinates are given in um from the south-west corner of the outline, with
the block in orientation N.

Orientation
~~~~~~~~~~~

M4 is a horizontal layer in the kit, and the SRAMs inside the block have their
signal pins on it. The block is therefore placed only in the orientations that
keep horizontal layers horizontal, which are N, FN, FS and S (``R0``, ``MY``,
``MX`` and ``R180`` in OpenROAD). A rotation by 90 degrees (E, W, FE, FW) is
not allowed.

A mirror about the vertical axis exchanges the west and east pin edges, and a
mirror about the horizontal axis exchanges the north and south edges.

.. list-table:: Pin edges by orientation
   :header-rows: 1

   * - orientation
     - cell streams and seeds
     - results
     - register ring
     - ``clk``, ``rst_n`` and scan
   * - N
     - west
     - east
     - north
     - south
   * - FN
     - east
     - west
     - north
     - south
   * - FS
     - west
     - east
     - south
     - north
   * - S
     - east
     - west
     - south
     - north

Where the stream sources and the clustering block lie west of the six copies
and the result sorter east of them, every copy is placed in N or FS. A copy in
FN or S has its 184 stream and seed pins on its east edge, so its inputs would
have to be routed around it. Alternating N and FN places the result edges of
two neighbouring copies face to face in one channel, with their stream edges
outside, which suits a die that collects results between the two copies of a
pair. The pins are not placed symmetrically along an edge, so mirroring also
moves them, from x to 158.112 - x in FN and from y to 105.84 - y in FS
(outline of run r13).

The abstract has no ``SYMMETRY`` statement. A tool that takes the allowed
orientations from it will offer N alone, so a mirrored copy needs
``SYMMETRY X Y`` at the die.

Keep-out
~~~~~~~~

The abstract obstructs M1 to M9 and the LVT and SLVT implant layers over the
whole outline, apart from the pin shapes, so the die places no cell and routes
no wire over a copy. The core lies 2.16 um inside the outline. A placement
halo around each copy is advisable, to leave room for the wires that escape
from the 184 pins of the west edge and the 65 of the east edge, and because
the abstract declares the block's implant layers up to the outline. Inside the
block a halo of 2 um is kept around each SRAM. No halo for the die has been
derived from a check, and the die's rules at the edge of a copy have not been
checked.

Pin access
~~~~~~~~~~

The flow assigns every port group to an edge (``place_io_pins`` in
``flow/common.tcl``). Pins on the west and east edges lie on the horizontal
layers M4 and M6, and pins on the north and south edges on the vertical
layers M5 and M7. In run r13 each pin is a rectangle at the outline, 0.084 x
0.024 um on M4, 0.069 x 0.032 um on M6, 0.024 x 0.084 um on M5 and 0.032 x
0.069 um on M7. The pin placer chooses the positions along an edge in every run, so the
die must take them from the final abstract.

.. list-table:: Pins in orientation N, run r13 (``reports/measure_6_final_pins.txt``, ``views/isolation_unit.lef``)
   :header-rows: 1
   :widths: 10 44 8 12 26

   * - edge
     - ports
     - pins
     - layers
     - span (um)
   * - west
     - ``cell_front_*``, ``cell_back_*``
     - 150
     - M4, M6
     - y 43.8 to 97.2
   * - west
     - ``seed_valid``, ``seed_data``, ``seed_ready``
     - 34
     - M4, M6
     - y 6.0 to 39.6
   * - east
     - ``result_valid``, ``result_data``
     - 65
     - M4, M6
     - y 12.6 to 51.0
   * - north
     - ``ring_in``, ``ring_shift``, ``ring_out`` and ``ring_clk`` on M5,
       ``ring_load`` and ``ring_rst_n`` on M7
     - 6
     - M5, M7
     - x 124.2 to 140.8
   * - south
     - ``clk`` (x 79.056), ``rst_n`` (x 80.016)
     - 2
     - M5
     - centre of the edge
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - M5
     - x 2.0 to 5.1

Supply
------

The block's supply pins are the M9 straps of ``VDD`` and ``VSS``, which run
the full height of the core. Below them the block has its own M8 mesh and
straps down to the rails (*Specification of the isolation unit*, Power grid).

.. list-table:: M9 straps, run r13 (``pdn(m9)`` in ``flow/settings.tcl``, ``views/isolation_unit.lef``)
   :header-rows: 1

   * - figure
     - value
   * - straps
     - 10 of ``VDD`` and 10 of ``VSS``, in pairs
   * - width
     - 1.6 um
   * - pitch per net
     - 16.2 um
   * - spacing within a pair
     - 1.0 um, ``VSS`` west of ``VDD``
   * - first pair
     - ``VSS`` at x 5.36 to 6.96, ``VDD`` at x 7.96 to 9.56
   * - last pair
     - ``VSS`` at x 151.16 to 152.76, ``VDD`` at x 153.76 to 155.36
   * - extent
     - y 2.151 to 103.689

The die's grid must connect to all 20 straps, because the block's drop below
was computed with every strap held at the supply. The abstract obstructs M9
over the rest of the outline. The die therefore reaches the straps from the
Pad layer through V9, or it runs its own M9 straps onto them at the same x, in
which case each of those straps crosses 2.15 um of obstruction between the
strap end and the outline (run r13). In FN and S the straps lie at 158.112 - x, so
``VDD`` is west of ``VSS`` in each pair, and the die's M9 over a mirrored copy
differs from that over an unmirrored one.

Static drop
~~~~~~~~~~~

The specification's limit of 3% static drop per rail is shared by the die and
the block, because the two drops add. The block's share is its own drop at the
workload, fed over all of its M9 straps from an ideal supply.

.. list-table:: Static drop at the workload, run r13 (sign-off ``ir``, mode ``func``, TT, 0.7 V)
   :header-rows: 1

   * - figure
     - ``VDD``
     - ``VSS``
   * - drop inside the block
     - 1.61% (11.3 mV)
     - 1.84% (12.9 mV)
   * - worst at
     - ``layer_group[2].u_sram.u_macro``
     - ``layer_group[2].u_sram.u_macro``
   * - left to the die
     - 1.39% (9.7 mV)
     - 1.16% (8.1 mV)

At the workload each copy draws 87.4 mW, which is 125 mA at 0.7 V, and the
six copies together draw 750 mA (run r13). The die's own drop must stay within
the share above at every strap of every copy.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
   * - ``clk``
     - centre of the south edge
     - 0.891 ns (1.122 GHz)
     - 10 ns
   * - ``ring_clk``
     - north edge
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 10 ns

``clk``
~~~~~~~

The block has its own tree from the ``clk`` pin to its flip-flops and to the
``rclk`` and ``wclk`` pins of its eight SRAMs. The specification limits the
insertion delay to 350 ps at SS.

.. list-table:: Insertion delay at SS, run r13 (``reports/measure_6_final_clock.txt``, late rising arrival with the constraints' port driver and derates)
   :header-rows: 1

   * - sinks
     - count
     - min (ps)
     - max (ps)
     - skew (ps)
   * - ``clk`` flip-flops
     - 7,413
     - 243.4
     - 282.3
     - 38.9
   * - ``clk`` SRAM clock pins
     - 16
     - 284.7
     - 305.0
     - 20.3
   * - ``ring_clk`` flip-flops
     - 127
     - 220.0
     - 231.6
     - 11.6

The port budgets are set against the clock arrival at one register of the
block, the one nearest the mean arrival over all of its registers at each
corner. The sign-off tool's ``at_mean_arrival`` (used in
``constraints/functional_ports.tcl``) finds that register and names its clock
pin as the reference pin of every ``set_input_delay`` and
``set_output_delay``. A budget therefore counts from the edge as the block's
registers see it, not from the edge at the ``clk`` pin, and it assumes that
the die register that drives or takes the port is clocked at that same mean
arrival.

The die's tree must therefore reach the block's ``clk`` pin earlier than the
die registers at the ports, by the block's mean insertion delay. A die
register clocked later than the mean loses the difference from each input
budget and from the hold margin of each output. One clocked earlier loses it
from each output budget and from the hold margin of each input. The Liberty
views give the block's insertion delay at the ``clk`` pin as its minimum and
maximum clock tree path (see Port timing), for the die's clock tree to balance
against.

.. list-table:: Mean clock arrival at the block's registers, run r13 (sign-off ``clocks``)
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - port registers, largest distance from the mean at SS (ps)
   * - ``clk``
     - 241.8
     - 182.5
     - 151.8
     - 14.4
   * - ``ring_clk``
     - 210.4
     - 153.2
     - 125.3
     - 5.0

.. list-table:: Port budgets outside the block (``constraints/functional_ports.tcl``, ``constraints/shift.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - ``func``, max (ps)
     - ``func``, min (ps)
     - ``shift``, max (ps)
   * - ``cell_front_*``, ``cell_back_*``
     - ``clk``
     - input 445
     - 0
     - 5,000
   * - ``seed_valid``, ``seed_data``
     - ``clk``
     - input 360
     - 0
     - 5,000
   * - ``seed_ready``, ``result_valid``, ``result_data``
     - ``clk``
     - output 360
     - 0
     - 5,000
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 445.5
     - 0
     - 5,000
   * - ``ring_in``, ``ring_shift``, ``ring_load``, ``scan_in[8]``
     - ``ring_clk``
     - input 10,000
     - 0
     - 5,000
   * - ``ring_out``, ``scan_out[8]``
     - ``ring_clk``
     - output 10,000
     - 0
     - 5,000

``rst_n`` and ``ring_rst_n`` have no budget (see Resets).

``ring_clk``
~~~~~~~~~~~~

``ring_clk`` runs at 50 MHz and is asynchronous to ``clk``. Every path between
the two clocks inside the block passes a synchronizer, so the die needs no
timing relation between them. Between two copies, the path from ``ring_out``
to the next copy's ``ring_in`` runs from register to register, since
``ring_out`` is bit 0 of the ring. From the views of run r13 it has about
19.6 ns of setup margin at SS and about 190 ps of hold margin at FF, before
the die's wire, uncertainty and ``ring_clk`` skew between the two copies. The
die's ``ring_clk`` tree must keep that skew well inside the hold margin.

Scan shift
~~~~~~~~~~

In mode ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. Every port
then has half the period, 5 ns, as input and output delay. The views are of
mode ``func`` alone, so the die times scan shift from these budgets. In run
r13 sign-off closed ``shift`` at +714.9 ps of setup slack at SS and +4.0 ps of
hold slack at FF.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring side. Both are
active low and asynchronous at the pins, and each is synchronized by two
flip-flops in its own clock domain. Their behaviour at the ports is given in
*Interface of the isolation unit*, Resets. For the die it means the following.

* Each reset must be held low for at least three cycles of its own clock,
  with that clock running. At power-up both clocks must run while both resets
  are low.
* Either reset may be asserted alone, and the two may end in either order.
  While ``ring_rst_n`` is low the core takes no configuration, so the
  power-up state of the ring side never reaches it.
* A ring reset clears the ring and the holding register. The core keeps the
  configuration in use, but a core reset before the next load leaves it with
  none, so the ring must be loaded again after every ring reset (see Register
  ring).
* After a core reset alone the core takes its configuration back from the
  holding register, so no reload is needed if ``ring_clk`` runs as *Interface
  of the isolation unit* requires (Resets, Core reset alone). ``seed_ready``
  is low during the reset, and the first event after it gives no results.
* Inside the block the wire from each reset pin to the first stage of its
  synchronizer is bounded at 891 ps (``set_max_delay`` without clock latency)
  and has no hold check. The die's reset nets need no timing against the
  clocks, only freedom from glitches. Copies that share a reset may leave it
  one cycle apart, which is harmless because each copy locks its frame to the
  first beat of its own streams.

Register ring
-------------

The register rings of the six copies form one shift register. The loader
drives ``ring_in`` of copy 0, ``ring_out`` of each copy drives ``ring_in`` of
the next, and ``ring_out`` of copy 5 is left free or returns to the loader.
``ring_clk``, ``ring_rst_n``, ``ring_shift`` and ``ring_load`` go to every
copy. The copies are numbered here in chain order, which need not be their
phi order.

Each ring is 60 bits (``ring[59:0]`` in ``rtl/config_ring.sv``), so the chain
is 360 bits long. A shift moves each ring towards bit 0 and takes ``ring_in``
into bit 59 (*Interface of the isolation unit*, Register ring). The first bit
shifted in therefore travels furthest and ends in bit 0 of copy 5.

A load takes three steps.

1. With ``ring_load`` low, ``ring_shift`` is held high for 360 ``ring_clk``
   cycles, with one bit on ``ring_in`` in each cycle. The 60 bits of copy 5
   are shifted first, bit 0 first and bit 59 last, then those of copy 4 in the
   same order, and so on to copy 0, whose bit 59 is the last bit shifted. Bit
   ``b`` of copy ``k`` is shift number ``60 * (5 - k) + b``, counted from 0.
2. After the last shift, ``ring_load`` is held high for one ``ring_clk``
   cycle with ``ring_shift`` low, and every copy takes its ring into its
   holding register at the same edge. A load in the cycle of the last shift
   would take the ring from before that shift.
3. Each copy applies the new configuration at the end of its first frame
   cycle 17 that ends 9 or more ``clk`` cycles after that edge. Until a copy
   has applied a valid configuration, its results carry ``no_configuration``.

The fields of the 60 bits of a copy, its radii and thresholds, are listed in
*Interface of the isolation unit*, Register ring, and each copy may carry its
own values. A load takes 361 ``ring_clk`` cycles, 7.22 us at 50 MHz. A further
360 shifts bring the loaded bits out of ``ring_out`` of copy 5 in the order in
which they were shifted in, which lets the loader read the chain back without
changing the holding registers.

Scan
----

Each copy has nine scan chains. Chains 0 to 7 hold the ``clk`` registers and
chain 8 the ``ring_clk`` registers, so together they hold every flip-flop of
the block. ``scan_en`` selects shift in every chain and is also the test
enable of every clock gate. It must be 0 in functional operation, where the
``func`` constraints and the views hold it at 0. The kit's scan flip-flop has
an inverting output, so a chain may invert the data it shifts (*Interface of
the isolation unit*, Scan).

The flow stitches the chains at global placement and stitches them again by
leaf buffer after the clock tree. It writes the final chains, with their order
and lengths, to ``build/isolation_unit/reports/4_cts_scan_chains.txt``, and
the lengths of a run must be read there. The lengths below are those of run
r13.

.. list-table:: Scan chains, run r13 (``reports/4_cts_scan_chains.txt``)
   :header-rows: 1

   * - chain
     - clock
     - ports
     - length
   * - 0 to 7
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 936, 919, 940, 915, 923, 933, 936, 911
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 127
   * - all
     -
     -
     - 7,540

The project's scan shift simulation (``make scan-sim``) shifted through all
nine chains of run r13 and passed. Where the die joins the chains of the six
copies, chain 8 goes with the other ``ring_clk`` chains.

Port timing
-----------

The Liberty views model each input by a setup and a hold constraint against
the rising edge at the block's clock pin, and each output by a clock-to-output
delay from that edge, tabulated against the load (1.44 to 92.16 fF in run
r13). Every
figure includes the block's own insertion delay, which is why the setups are
small or negative and the holds large. The constraints are single values that
do not depend on the input slew.

The tables give the worst of rise and fall and of every bit of a group. The
minimum clock-to-output is read at 1.44 fF, the smallest load of the tables,
and the maximum at 10 fF, the load of the block's constraints, interpolated
in the tables. ``scan_en`` has setup and hold arcs to ``clk`` and
``ring_clk`` in both views, because the views are written with its case
analysis removed, but it is not in the tables. The two resets have a setup arc only, which is their
``set_max_delay`` bound.

.. list-table:: Ports at SS (0.63 V, 100 C), run r13 (``views/isolation_unit_ss.lib``)
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - ports
     - clock
     - setup (ps)
     - hold (ps)
     - clock to output, min (ps)
     - clock to output, max (ps)
   * - ``cell_front_*``
     - ``clk``
     - 26.2
     - 108.5
     -
     -
   * - ``cell_back_*``
     - ``clk``
     - 27.9
     - 110.5
     -
     -
   * - ``seed_valid``, ``seed_data``
     - ``clk``
     - -1.2
     - 75.8
     -
     -
   * - ``scan_in[7:0]``
     - ``clk``
     - 47.8
     - 114.2
     -
     -
   * - ``ring_in``
     - ``ring_clk``
     - 33.1
     - -1.4
     -
     -
   * - ``ring_shift``
     - ``ring_clk``
     - 171.9
     - -21.6
     -
     -
   * - ``ring_load``
     - ``ring_clk``
     - 106.8
     - 10.7
     -
     -
   * - ``scan_in[8]``
     - ``ring_clk``
     - 33.9
     - 13.0
     -
     -
   * - ``rst_n``
     - ``clk``
     - -158.4
     -
     -
     -
   * - ``ring_rst_n``
     - ``clk``, ``ring_clk``
     - -79.3, -5.3
     -
     -
     -
   * - ``seed_ready``
     - ``clk``
     -
     -
     - 317.0
     - 341.4
   * - ``result_valid``, ``result_data``
     - ``clk``
     -
     -
     - 303.4
     - 388.5
   * - ``scan_out[7:0]``
     - ``clk``
     -
     -
     - 314.5
     - 427.8
   * - ``ring_out``
     - ``ring_clk``
     -
     -
     - 335.1
     - 365.5
   * - ``scan_out[8]``
     - ``ring_clk``
     -
     -
     - 333.0
     - 355.9

.. list-table:: Ports at FF (0.77 V, 25 C), run r13 (``views/isolation_unit_ff.lib``)
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - ports
     - clock
     - setup (ps)
     - hold (ps)
     - clock to output, min (ps)
     - clock to output, max (ps)
   * - ``cell_front_*``
     - ``clk``
     - -24.1
     - 92.9
     -
     -
   * - ``cell_back_*``
     - ``clk``
     - -23.6
     - 94.0
     -
     -
   * - ``seed_valid``, ``seed_data``
     - ``clk``
     - -38.0
     - 73.8
     -
     -
   * - ``scan_in[7:0]``
     - ``clk``
     - -0.1
     - 89.3
     -
     -
   * - ``ring_in``
     - ``ring_clk``
     - 1.2
     - 19.9
     -
     -
   * - ``ring_shift``
     - ``ring_clk``
     - 77.2
     - 13.4
     -
     -
   * - ``ring_load``
     - ``ring_clk``
     - 43.8
     - 23.1
     -
     -
   * - ``scan_in[8]``
     - ``ring_clk``
     - -0.3
     - 28.0
     -
     -
   * - ``rst_n``
     - ``clk``
     - -114.1
     -
     -
     -
   * - ``ring_rst_n``
     - ``clk``, ``ring_clk``
     - -68.7, -28.5
     -
     -
     -
   * - ``seed_ready``
     - ``clk``
     -
     -
     - 199.6
     - 210.2
   * - ``result_valid``, ``result_data``
     - ``clk``
     -
     -
     - 188.9
     - 232.8
   * - ``scan_out[7:0]``
     - ``clk``
     -
     -
     - 194.8
     - 263.2
   * - ``ring_out``
     - ``ring_clk``
     -
     -
     - 211.1
     - 225.3
   * - ``scan_out[8]``
     - ``ring_clk``
     -
     -
     - 202.1
     - 212.9

.. list-table:: Clock tree path at the clock pins, run r13 (``views/isolation_unit_ss.lib``, ``views/isolation_unit_ff.lib``)
   :header-rows: 1

   * - pin
     - SS, min (ps)
     - SS, max (ps)
     - FF, min (ps)
     - FF, max (ps)
   * - ``clk``
     - 174.3
     - 255.9
     - 115.5
     - 171.1
   * - ``ring_clk``
     - 128.5
     - 155.6
     - 94.4
     - 114.4

These are lower than the insertion delays under Clocks, which include the
constraints' port driver and derates.

Power
-----

.. list-table:: Power at the workload, runs r19, r18 and r15 (sign-off ``power``, bench ``test=workload``, mode ``func``, TT)
   :header-rows: 1

   * - part
     - release 3.1, r19 (mW)
     - release 3.0, r18 (mW)
     - release 2.0, r15 (mW)
   * - SRAM clock pins
     - 10.88
     - 10.88
     - 48.31
   * - SRAMs otherwise, with 3 mW added to each
     - 24.09
     - 24.08
     - 24.07
   * - sequential cells
     - 5.62
     - 5.63
     - 5.93
   * - combinational cells
     - 4.14
     - 4.13
     - 4.10
   * - clock tree and clock gates
     - 5.55
     - 5.49
     - 3.92
   * - hold buffers
     - 0.03
     - 0.02
     - 0.04
   * - leakage
     - 1.12
     - 1.12
     - 1.12
   * - total
     - 51.41
     - 51.36
     - 87.48

``scripts/power_budget.py`` splits sign-off's power run into these classes
(``runs/r19_power_budget.txt``, ``runs/r18_power_budget.txt``,
``runs/r15_power_budget.txt``). The SRAMs take 35.0 of the 51.4 mW of a copy,
and six copies take 308.5 mW (run r19).
Each SRAM read clock pin now toggles in 36% of the clock's edges and each
write clock pin in 9%. The clock tree draws 1.6 mW more than in 2.0, for the
207 added gates and, since run r18, the early branch of the input registers
(0.4 mW). The activity comes from a simulation without cell delays
over the 9,325 ns of the workload, so glitch power is left out. Power is
computed at TT alone, and no figure at SS or FF has been measured. Section
Release 3.0 gives the power over the frame.

Estimates
---------

The kit's SRAM (``fakeregfile_128x64``) has a typical timing view only.
Sign-off uses that view at every corner with a derate of 10%, twice that of
the cells. The following figures rest on it and are estimates.

* Setup and hold of every path that starts or ends at an SRAM, and the
  SRAM clock pins' minimum period.
* The power, because the SRAM's power is what its Liberty view gives, with
  3 mW added to each of the eight (the specification's figure). In run r19,
  34.97 of the 51.41 mW are SRAM power.
* The static drop, which follows from that power and is worst at an SRAM.

Limits of the checks
--------------------

The block is signed off on its own. The following is not checked by its
sign-off or by the project's own checks, and is left to the die.

* The block is not timed flat with the die. The die sees it through the
  Liberty views, whose setup and hold are single values and whose arcs were
  written without a port driver. The views' own check (see Views) holds them
  to its tolerance, so a difference smaller than that is not seen.
* Mode ``shift`` has no view of its own. Its arcs are those of the views, and
  scan shift at the die is timed from the budgets under Clocks.
* There is no antenna check. The kit's LEF has no antenna rules, so sign-off's
  antenna check does not apply, and neither the block's wires nor the die's
  wires to its pins are checked.
* Not every DRC marker is judged. In run r13 the deck ran on 36 of the block's
  176 windows, as sign-off draws them, and judged no marker of the 14 classes
  that stock blocks also break (25,700 such markers).
* The kit's SRAM has no layout. DRC and LVS take it as its LEF pins, and the
  block's GDS holds each SRAM as an empty cell.
* The kit has no LVS deck. Sign-off traced the metal and vias of the GDS to
  the cells' pins and extracted no device.
* The drop is static, from the workload's average power at TT. Dynamic drop
  and electromigration are not judged.
* Equivalence is proved with ``scan_en`` at 0 alone, and the scan outputs are
  not compared. The scan shift simulation covers the chains.
* The crossing check searched mode ``func`` alone.
* The block was built and checked in orientation N alone. Whether a mirrored
  copy's pins fall on the die's tracks and its straps on the die's grid has
  not been checked.
* Nothing between copies is checked here, such as the ring path from one copy
  to the next, the ``ring_clk`` skew between copies or the die's drop at the
  straps.
