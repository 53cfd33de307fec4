DRC marker classes of run r08
-----------------------------

The DRC deck ran on 36 windows of the final layout of run r08 and reported
28,291 markers, all in the 17 rules that stock blocks also break, so sign-off
judged none of them. ``make drc-classes`` reads sign-off's output (the
report's drc section, the marker database of every window and the list of
counted markers) and sorts each counted marker by what it touches on the
rule's layers in the final GDS and DEF. A marker touching a wire or via of the
special nets ``VDD`` and ``VSS`` is counted as grid. Otherwise a marker
touching a routed wire or via is counted as signal, and one that lies within
the cell outlines and touches only cell shapes is counted as cells. No marker
was left over.

The windows reported 37,074 markers, 34,964 after those that overlapping
windows share were merged by rule and box. Sign-off counts the 28,291 of its
list. The others lie in the margin that each window adds around itself, and in
every window without long markers none of them lies within the area of the
counted ones. The table below is the output of ``make drc-classes`` on the r08
build.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - cells
     - grid
     - signal
     - meaning (deck)
   * - V4.M5.AUX.2
     - 10,269
     - 0
     - 10,269
     - 0
     - V4 must be exactly as wide as the M5 above it
   * - V2.M3.AUX.2
     - 4,858
     - 0
     - 4,858
     - 0
     - V2 must be exactly as wide as the M3 above it
   * - V7.M8.AUX.2
     - 3,164
     - 0
     - 3,164
     - 0
     - V7 must be exactly as wide as the M8 above it
   * - V5.M6.AUX.2
     - 2,470
     - 0
     - 1,108
     - 1,362
     - V5 must be exactly as wide as the M6 above it
   * - V6.M7.AUX.2
     - 2,127
     - 0
     - 2,127
     - 0
     - V6 must be exactly as wide as the M7 above it
   * - M1.S.2
     - 1,849
     - 1,793
     - 0
     - 56
     - M1 spacing 25 nm where one edge is over 36 nm long
   * - LIG.S.4-5
     - 1,790
     - 1,790
     - 0
     - 0
     - LIG spacing 31 nm where both edges are at most 24 nm long
   * - M4.S.5
     - 801
     - 0
     - 3
     - 798
     - parallel run of 44 nm at least for M4 on adjacent tracks
   * - V1.S.4
     - 345
     - 0
     - 0
     - 345
     - V1 corner spacing 27 nm where one V1 has a 5 nm M2 end cap
   * - LIG.LISD.S.7
     - 324
     - 324
     - 0
     - 0
     - corner spacing 15 nm between LISD and LIG of different nets
   * - M5.S.5
     - 92
     - 0
     - 0
     - 92
     - parallel run of 44 nm at least for M5 on adjacent tracks
   * - V0.S.1
     - 89
     - 89
     - 0
     - 0
     - V0 spacing 27 nm on parallel M1 tracks when not aligned
   * - M1.S.6
     - 58
     - 0
     - 0
     - 58
     - M1 corner spacing 20 nm
   * - M4.S.3
     - 22
     - 0
     - 18
     - 4
     - M4 tip-to-tip spacing 40 nm on adjacent tracks
   * - M4.S.4
     - 18
     - 0
     - 16
     - 2
     - M4 tip-to-tip spacing 40 nm on adjacent tracks (notch)
   * - M9.S.8
     - 10
     - 0
     - 10
     - 0
     - M9 spacing 1 um where an edge is 1 um long or more
   * - M8.S.8
     - 5
     - 0
     - 5
     - 0
     - M8 spacing 1 um where an edge is 1 um long or more
   * - total
     - 28,291
     - 3,996
     - 21,578
     - 2,717
     -

``make verify-drc-classes`` gives the script a truncated marker database of
one window, a report without its drc section and a marker that cannot be
read. It failed on each, as it must::

    drc-classes: FAIL, cannot read build/verify/faults/drc_truncated_lyrdb/drc/window3.lyrdb: unclosed token: line 6264, column 23
    drc-classes: FAIL, build/verify/faults/drc_no_deck/report.json has no drc deck section
    drc-classes: FAIL, build/verify/faults/drc_bad_marker/drc/window3.lyrdb: cannot parse marker of GATE.S.1: 'polygon: (84.531,57.231;84.531'
    verify-drc-classes: drc-classes failed on every bad input

Of the signal markers, 319 of V1.S.4, all 58 of M1.S.6 and 55 of M1.S.2 also
touch cell shapes. They lie between a router's VIA12 and a cell's own M1 or
V1. The SRAMs have no layout in the GDS, and the 1,062 markers over them lie
on the grid and on two signal wires of M5.

The run records give r06 only as a total (15,237 markers in 16 rules), so the
classes cannot be compared one by one. The grid alone, built from the
floorplan database with the settings of r06 and of r08, shows which class r07
added (see below).

Cause and fix
~~~~~~~~~~~~~

Each cause was read from markers in the final GDS and then tested on the power
grid alone. The grid stage ran on the floorplan database of the r08 build with
changed settings, was streamed to GDS without the unplaced cells, and the deck
ran on the window from (60, 60) to (92.4, 80) um. That window is two M7, M8
and M9 periods wide and holds the lower ends of two SRAMs. Only markers whose
box centre lies in the window were counted, because the layout was clipped 1
um outside it. The column r06 grid of the table below has the M5 and M7 straps
of r06 on the same floorplan.

On the grid, V6.M7.AUX.2 is the class that r07 added. It comes from the M7
straps, which r07 widened from 0.288 um to 0.544 um, not from the M5 straps.
The kit has a via rule from M6 to M7 for a 0.288 um M7
(``M7_M6widePWR1p152``), whose 288 nm cut spans the strap. With the grid of
r06 the grid generator uses it and the class is absent. At 0.544 um it falls
back to arrays of 4 by 7 square cuts of 32 nm, each of which is a marker. The
proposed fix is M7 at 0.288 um and 8.1 um pitch, which keeps the M7 metal per
micron of core width (7.1% against 6.7%) and doubles the crossings with M6 and
M8. The M7 to M8 vias then hold 14% more V7 cuts, and every V7 is a marker of
V7.M8.AUX.2 (see below).

M8.S.8 and M9.S.8 lie in the 0.4 um gap between the ``VDD`` and ``VSS`` straps
of M8 and M9, which are 1.6 um wide. The deck asks 1 um between edges of 1 um
or more. The proposed fix is a spacing of 1.0 um on both layers, which the
16.2 um pitch allows.

V4.M5.AUX.2 and V2.M3.AUX.2, 53% of all markers, come from the via stacks from
M2 to M5 where an M2 rail crosses an M5 strap. The grid stage fills the 0.12
by 0.018 um crossing with two V4 cuts of 24 nm under the 0.12 um strap and
three V2 cuts of 18 nm under a 90 nm M3 bar, and the deck asks each cut to be
as wide as the metal above it. The pitch of 2.16 um instead of 5.4 um made 2.5
times as many stacks, which is most of the rise since r06. Two changes were
tried and neither is proposed. M5 at 0.216 um and 4.32 um pitch uses the kit's
bar via to M5 (``M5_M4widePWR0p864``) and removes V4.M5.AUX.2, but V2.M3.AUX.2
nearly doubles and M4.W.3, a rule that r08 does not break, appears on the
stacks' M4. One cut per stack (``-max_columns 1`` on the M2 to M5 connection)
removes V2.M3.AUX.2 but brings M4.W.3 too.

V5.M6.AUX.2 and V7.M8.AUX.2 are the deck's own. It compares the vertical edges
of a cut with those of the metal above, which is right for the vertical M5 and
M7 but not for the horizontal M6 and M8. Every V5 and every V7 is therefore a
marker, the router's VIA56 included, whose cut is exactly as tall as a 32 nm
M6 wire. In the window of (60, 60) to (80, 80) um all 144 V5 cuts and all 294
V7 cuts were markers. No setting removes them, and their number follows the
number of cuts.

.. list-table::
   :header-rows: 1

   * - rule
     - r06 grid
     - r08 grid
     - M8 and M9 spacing 1.0 um
     - M7 0.288 um at 8.1 um
     - both (proposed)
     - M5 0.216 um at 4.32 um
     - one cut per M2 to M5 stack
   * - V4.M5.AUX.2
     - 718
     - 1,638
     - 1,638
     - 1,638
     - 1,638
     - 0
     - 1,012
   * - V2.M3.AUX.2
     - 268
     - 626
     - 626
     - 626
     - 626
     - 1,196
     - 0
   * - V7.M8.AUX.2
     - 336
     - 588
     - 588
     - 672
     - 672
     - 588
     - 588
   * - V6.M7.AUX.2
     - 0
     - 448
     - 448
     - 0
     - 0
     - 448
     - 448
   * - V5.M6.AUX.2
     - 96
     - 240
     - 240
     - 240
     - 240
     - 241
     - 240
   * - M8.S.8 and M9.S.8
     - 3
     - 3
     - 0
     - 3
     - 0
     - 3
     - 3
   * - M4.W.3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 182
     - 364
   * - total
     - 1,421
     - 3,543
     - 3,540
     - 3,179
     - 3,176
     - 2,658
     - 2,655

Scaled to sign-off's windows by the number of cuts, the proposal would remove
the 2,127 markers of V6.M7.AUX.2 and the 15 of M8.S.8 and M9.S.8 and add about
450 of V7.M8.AUX.2, about 1,700 fewer in all, in 14 rules. M7 at 0.288 um and
the r06 pitch of 16.2 um gives 2,840 in the window instead, but halves the M7
metal, and its drop was not measured.

The routed markers come from the detailed router, which works to the
technology LEF. That LEF has no rule for the parallel run of M4 and M5 on
adjacent tracks (M4.S.5 and M5.S.5, 890 markers), for the corner spacing of V1
with an M2 end cap (V1.S.4) or for M1 corners next to a cell's own M1 (M1.S.6,
M1.S.2), so no grid setting reaches them. The 37 grid markers of M4.S.3,
M4.S.4 and M4.S.5 sit at the ends of the stacks' M4 pads. The pads lie on the
M2 rail, and with rows of 0.27 um against an M4 pitch of 0.048 um (5.625
tracks) seven rails in eight are off an M4 track. The ``-ongrid`` option of
``add_pdn_connect`` could move them onto the tracks, but that needs a routed
run and was not tried.

The kit's own classes lie within the standard cells and touch only their
shapes: LIG.S.4-5, LIG.LISD.S.7, V0.S.1 and 1,793 of M1.S.2. These are
spacings in the kit's own cell layouts, which are the same in every ASAP7
block.

Proposal
~~~~~~~~

The proposal is 1.0 um between the ``VDD`` and ``VSS`` straps of M8 and M9,
and M7 straps of 0.288 um at 8.1 um pitch, as two separate changes of the
grid settings. They were run only through the grid stage, and the static drop
must be measured by sign-off's ``ir`` before they are taken.

Not checked
~~~~~~~~~~~

The static drop with the proposed grid was not measured, because sign-off's
``ir`` needs the routed design at the workload's activity. The effect of the
denser M7 on routing (the strap pairs span 11% of the M7 width instead of
8.7%) and on the routed classes was not run. The window test holds the grid,
the taps and the SRAMs only, with no cells or signal wires. The per-class
figures of r06 are not in the run records, so whether r07 also changed the
routed classes is not known.

The window test ran these steps for each setting, with ``flow/`` copied into a
scratch folder, ``flow/settings.tcl`` changed there and
``build/isolation_unit/2_1_floorplan.odb`` linked to the r08 floorplan. The
deck is the one that sign-off ran, from its ``drc`` folder::

    openroad -no_init -no_splash -exit flow/pdn.tcl
    # write_def after removing the instances that are not placed
    $PYTHON_EXE flow/stream.py --def build/isolation_unit/2_2_pdn.def ... --output pdn.gds
    # clip pdn.gds to the window enlarged by 1 um, flatten
    klayout -b -r deck.drc -rd in_gds=window.gds -rd report_file=window.lyrdb -rd top_cell=isolation_unit
