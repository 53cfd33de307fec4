Run r16: release 2.1, a metal-only ECO from the spare cells of 2.0
==================================================================

Run r16 applies the zero-energy rule of release 2.1 to the final database of
run r15 (release 2.0), in ``build/eco/build/isolation_unit/`` at 8 threads.
The RTL, bench, model and ``design.json`` of 2.1 are ``eco/energy_zero.patch``
applied to a copy in ``build/eco/``. The layout change is four stages of
``mk/eco.mk``: the mapping applied to the database (``eco/edit.py``), the
changed nets routed alone (``eco/route.py``), the timing of both releases
(``eco/timing.tcl``) and the flow's own finish and views in the copy. The
stages after release 2.0 took 5 minutes, and the views 7 more.

Mapping
-------

``eco/energy_zero_spares.tsv`` gives each gate of the change its spare and
every pin its net. ``eco/candidates.py`` listed the clusters by distance from
the ``seed_field[3]`` flops (at about 130 to 143 um, 4 to 7 um), the clock
leaves of ``result_clk`` near them with the chain links between their flops,
and the ``scan_en`` branches. ``scripts/net_layers.py`` then read each
candidate net's layers from the 2.0 DEF. Cluster ``c05`` is 10.9 um from the
taps and ``c17`` 14.7 um from the result flops.

The zero detect is a tree of 15 two-input gates in four levels. Each of the
16 energy bits is tapped on its true net (the ``D`` net of
``seed_field[4][k]``) or on the ``QN`` net of ``seed_field[3][k]``, and the
polarity of each pair is chosen so that the tree fits the gates of two
clusters: ``c05`` takes the first level (two OR2, two NAND2, two AND2, one
NOR2 and the AO22 as an AND of two inputs) and the last NOR2, ``c11`` the
second and third levels (two NOR2, two AND2, two NAND2). The NOR2 output
``eco_energy_zero`` is the ``D`` of ``spare_c05_SDFHx1_0``, which is
``energy_zero_4``, and its ``QN`` (``eco_energy_nonzero``) goes to one input
of each AND2 of ``c17``, whose other inputs take the old ``D`` nets of
``result_data[21]`` and ``result_data[22]``.

The clock leaf came first: ``clknet_leaf_12_u_result_stage.result_clk``
drives 21 result stage flops within 6 um of ``c05``. Chain 7 passes from
``seed_field[4][0]`` (position 922) to ``seed_field[4][14]`` (923), both on
that leaf, on the direct link ``_36736_``. The spare flop goes between them,
and its ``SE`` takes ``net828``, the ``scan_en`` branch of
``seed_field[4][14]``. Neither flop is a synchronizer stage, and chain 7 ends
at ``seed_field[4][10]`` (924), so the spare flop is not last.

The edit cleared ``dont_touch`` on the 18 spares and on the tie nets of
``c05``, ``c11`` and ``c17``, moved the inputs, connected the outputs, and set
``dont_touch`` on the three tie nets again (``reports/eco_edit.txt``). It
touched 42 nets: 16 energy bits, the clock leaf, ``net828``, the chain link,
the two old ``D`` nets, three tie nets and 18 new nets. Their wiring was
removed, and the chain report gained the spare flop in chain 7.

Route
-----

Every tapped net of 2.0 lay within M5: the 16 energy bit nets as tapped on
M2 and M3, the clock leaf on M2 and M3, ``net828`` on M2 to M4. Four ``QN``
nets that were not tapped (bits 1, 2, 4 and 5) reach M4 or M5, and of the 72
``scan_en`` branches near the three clusters one (``net645``) reaches M6. No
tap point had to be reconsidered.

``eco/route.py`` reads the edited DEF into a session of its own, turns every
other signal net's wiring into special wiring of that net (48,254 nets,
992,825 shapes, 8 s) and routes the 42 nets with global and detailed routing
on M2 to M5. The router's patches are read from the DEF, since OpenDB's wire
decoder cannot return them to a script. The new wiring is then copied, net by
net, into the edited database, whose other wires are those of 2.0.

The first route ended with 0 violations in the router's own check, and
sign-off's ``routing`` found four ``Corner_Spacing/M3`` markers between a new
wire and a held one::

    fail rules/Corner_Spacing/M3: 4 in .../routing/violations.txt: _16390_ and eco_result_data_21 at 151.803 31.723 um, ...

In the first, the new M3 wire of ``eco_result_data_21`` ends at y = 31.716 um
on one track and the held M3 wire of ``_16390_`` begins at 31.731 um on the
next, 18 nm apart in x and 15 nm in y, against a corner spacing of 20 nm. The
router keeps that rule between its own wires but not against special wiring.
A spacing rule of twice the minimum on the new nets removed the corners but
left 73 violations near pins. Instead, ``eco/route_keepouts.tsv`` puts a
routing obstruction of 60 by 60 nm on M3 at each marker, in the scratch
session only. The second route left one new corner, which got a fifth
keep-out, and the third route passed sign-off's ``routing``. The router
converged in four passes (57, 3, 1 and 0 violations).

.. list-table::
   :header-rows: 1

   * - route
     - keep-outs
     - router's violations at the end
     - sign-off ``Corner_Spacing/M3``
   * - 1
     - 0
     - 0
     - 4
   * - 2
     - 4
     - 0
     - 1
   * - 3
     - 5
     - 0
     - 0

The 42 nets hold 502 um of wire. ``reports/eco_layers_2.0.txt`` and
``reports/eco_layers_2.1.txt`` give each net's layers in the DEF before and
after. In both, M1 appears only as the landing of a ``VIA12`` on a cell pin
(the router's M1 wire length is 0).

.. list-table::
   :header-rows: 1

   * - nets
     - layers in 2.0
     - layers in 2.1
   * - 16 energy bits
     - M2 to M3
     - M2 to M3, M4 or M5
   * - clock leaf ``clknet_leaf_12_u_result_stage.result_clk``
     - M2 to M3
     - M2 to M3
   * - ``net828`` (``scan_en``)
     - M2 to M4
     - M2 to M4
   * - chain link ``_36736_``
     - M2 to M3
     - M2 to M3
   * - old ``D`` nets ``_37216_``, ``_37215_``
     - M2 to M3
     - M2 to M4, M2 to M5
   * - tie nets of ``c05``, ``c11``, ``c17``
     - M2 to M3
     - M2 to M4
   * - 18 new nets
     - none
     - M2 to M5

Timing
------

``eco/timing.tcl`` reads the flow's constraints (both modes at once) with
2.0's extracted parasitics and then with those of the ECO database
(``reports/eco_timing_2.0.txt``, ``reports/eco_timing_2.1.txt``).

.. list-table::
   :header-rows: 1

   * - path
     - 2.0
     - 2.1
   * - worst setup, SS
     - +62.7 ps
     - +62.7 ps
   * - worst hold, SS and FF
     - +7.5 ps
     - +7.5 ps
   * - setup into ``result_data[21]``, SS
     - +331.1 ps
     - +287.2 ps
   * - setup into ``result_data[22]``, SS
     - +245.9 ps
     - +195.0 ps
   * - hold into ``result_data[21]``, ``[22]``, FF
     - +55.5, +59.8 ps
     - +36.9, +35.8 ps
   * - setup and hold into ``energy_zero_4`` (``spare_c05_SDFHx1_0/D``)
     - none
     - +599.3 ps at SS, +54.5 ps at FF
   * - shift ``seed_field[4][0]`` to the spare flop, hold at FF
     - +17.4 ps to ``seed_field[4][14]``
     - +16.6 ps
   * - shift spare flop to ``seed_field[4][14]``, hold at FF
     - none
     - +27.2 ps
   * - clock arrival at SS: both chain neighbours, spare flop
     - 257.9, 257.9 ps
     - 258.4, 258.5, 258.4 ps
   * - clock arrival at SS: ``result_data[21]``, ``[22]``
     - 271.1, 271.0 ps
     - 271.4, 271.4 ps

Sign-off on the ECO database gives setup +62.7 ps at SS in ``func`` and
+694.9 ps in ``shift``, and hold +23.0 ps at SS, +14.9 ps at TT and +8.1 ps
at FF, as in release 2.0 but for hold at SS. That path runs from the port
``scan_in[7]`` to ``u_density_table.shadow[782]``, the first flop of chain 7,
far from the change, and its slack fell from +24.8 to +23.0 ps; the cause
was not traced. The new paths are not the worst anywhere. The clock leaf that gained the spare flop was routed again,
and the sinks in the table see their clock 0.3 to 0.6 ps later at SS. The
clock-to-output of ``result_data[48]``, on the same leaf, grew by 3.1 ps at SS
in the Liberty view.

Sign-off
--------

The first ``signoff run signoff/isolation_unit_eco.toml --record`` on this
build passed every check but ``faults``: its view fault could not run,
because the patched copy lacked ``doc/`` and the fault named too few of the
files that the view check reads. With the copy taking ``doc/`` and
``floorplan/`` and the fault's file list complete, ``--record`` passed 31
checks, and the release build passed 32 (``runs/release_2.1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (r15)
     - 2.1 (r16)
   * - cells added, removed, moved, resized
     - (new layout)
     - 0, 0, 0, 0
   * - nets rerouted
     - (new layout)
     - 42
   * - ``frozen``: base layers, placement, pins, pin order, outline, ports, clock tree; V5 to V9, M6 to M9, Pad
     - (pins, pin order, outline, placement against the frame)
     - 0 changes; the spare flop is the one clock tree change
   * - wire length
     - 304,401 um
     - 304,769 um
   * - power at TT
     - 87.48 mW
     - 87.48 mW
   * - IR drop at TT, VSS
     - 1.83%
     - 1.83%
   * - DRC markers outside the stock list
     - 0
     - 0 (25,668 stock markers in the default windows)

DRC windows
-----------

Sign-off's ``drc`` checks 36 of the die's 176 windows of about 10 um. The
changed wiring lies in 9 windows, and the default draw holds none of them.
Further draws with ``signoff run signoff/isolation_unit_eco.toml --only drc
--seed N --out build/signoff/drc_draws/seedN`` ran while time allowed;
``scripts/drc_windows.py`` finds the windows of the
changed wiring from the database and those of each draw from its window GDS
clips.

.. list-table::
   :header-rows: 1

   * - draw
     - windows with changed wiring
     - markers outside the stock list
     - stock markers (rules)
   * - default
     - none
     - 0
     - 25,668 (15)
   * - ``--seed 1``
     - (14,2), (14,3)
     - 0
     - 27,913 (14)
   * - ``--seed 2``
     - (14,3), (15,3)
     - 0
     - 27,624 (14)
   * - ``--seed 3``
     - (15,1), (15,3)
     - 0
     - 27,696 (14)
   * - ``--seed 4``
     - (14,1), (15,3)
     - 0
     - 27,364 (14)
   * - ``--seed 5``
     - none
     - 0
     - 27,884 (14)
   * - ``--seed 6``
     - (14,2)
     - 0
     - 26,837 (14)
   * - ``--seed 7``
     - (12,0), (14,0), (14,2), (15,3)
     - 0
     - 27,236 (14)
   * - ``--seed 8``
     - (14,2)
     - 0
     - 27,804 (14)
   * - ``--seed 9``
     - none
     - 0
     - 27,453 (14)
   * - ``--seed 10``
     - (14,3), (15,3)
     - 0
     - 27,380 (14)
   * - ``--seed 11``
     - (14,2)
     - 0
     - 26,533 (14)
   * - ``--seed 12``
     - (13,0), (14,1)
     - 0
     - 27,448 (14)
   * - ``--seed 13``
     - (14,2), (14,3)
     - 0
     - 27,183 (14)
   * - ``--seed 14``
     - (14,2)
     - 0
     - 26,639 (14)
   * - ``--seed 15``
     - none
     - 0
     - 27,832 (14)
   * - ``--seed 16``
     - (14,3)
     - 0
     - 27,664 (14)
   * - ``--seed 41``
     - (14,2)
     - 0
     - 27,325 (14)
   * - ``--seed 42``
     - (15,3)
     - 0
     - 27,820 (14)
   * - ``--seed 43``
     - (14,1)
     - 0
     - 28,609 (14)
   * - ``--seed 44``
     - (14,1)
     - 0
     - 27,005 (14)
   * - ``--seed 45``
     - (14,1)
     - 0
     - 27,317 (14)
   * - ``--seed 46``
     - (14,1), (14,3)
     - 0
     - 27,197 (15)
   * - ``--seed 47``
     - (14,1), (14,2), (14,3)
     - 0
     - 26,242 (15)
   * - ``--seed 48``
     - (14,1), (15,3)
     - 0
     - 27,370 (14)
   * - ``--seed 81``
     - (12,0), (14,3), (15,3)
     - 0
     - 27,293 (14)
   * - ``--seed 82``
     - (12,0), (14,1), (14,3)
     - 0
     - 26,942 (14)
   * - ``--seed 83``
     - (14,2), (14,3)
     - 0
     - 25,932 (14)
   * - ``--seed 84``
     - (14,1), (15,3)
     - 0
     - 26,497 (14)
   * - ``--seed 85``
     - (15,3)
     - 0
     - 26,968 (14)
   * - ``--seed 86``
     - (14,1), (14,2)
     - 0
     - 28,315 (14)
   * - ``--seed 87``
     - (14,1)
     - 0
     - 26,566 (14)
   * - ``--seed 88``
     - (15,3)
     - 0
     - 28,197 (14)

The windows are given as (column, row) from the die's south-west corner
(``runs/r16_drc_windows.txt``, written by ``scripts/drc_windows.py``). The
32 further draws checked 8 of the 9 windows; window (15,0) on the
south edge was never drawn, since the draws take windows of the south row
less often than the others. No draw found a marker outside the stock list.

Spares
------

18 spares are in use: ten in ``c05``, six in ``c11`` and two in ``c17``. The
other 526 are tied and open (``make spare-report`` with the mapping, which
also fails on each of its planted faults). The largest and 99th-percentile
distances from a standard cell to an unused spare of a type are unchanged
(35.5 and 25.6 um) except for AND2 (44.5 and 33.6 um), NAND2 and NOR2 (38.2
and 27.8 um). The scan shift simulation shifts 200 bits through each of the
nine chains, chain 7 now 925 flops long with the spare flop, with no miss.

Not checked
-----------

The pattern generator's view of the longer chain 7 was not exercised, only
the shift simulation. The new paths were timed by sign-off with the rest, but
no path of the ECO was simulated with delays.
