Runs r09 and r10: unit arrangement, SRAM clock taps and hold margins
====================================================================

Run r09 put each unit into the area that the floorplan of the specification
gives it, as a fence for global placement only. It also changed two things
that r08 had left open: hold repair, which had added about 3,950 buffers after
the clock tree, and the way the SRAM clock pins are hung on the register tree.
Run r10 is the same flow without the fences, for comparison. Neither reached
sign-off: r09 stopped in the ECO stage and r10 at the hold gate after global
route. Both ran on 8 threads from the synthesized netlist of r08.

Placement with fences
---------------------

With fences only around the five planned units, the timing-driven global
placement diverged: the cells left outside every fence (crossbar,
configuration, frame control) had only the slivers between fences and the
SRAM channels, and the overflow of the placer's own region stayed at 0.64
while its penalty grew without bound::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Every cell now has an area, the spine's being the band of the SRAM row, with
its top 1 um left to the placer's own region (with no free area at all it
stops with GPL-0301). Each area below the SRAM row holds its unit at 53 to 59%
of the unit's cell area after scan insertion. Global placement then converged
with the same routability estimate as the free placement::

    r09: [INFO GPL-1005] Routability final weighted congestion: 0.8212
    r08: [INFO GPL-1005] Routability final weighted congestion: 0.8273

A second placement from the fenced result without fences (tried once) undid
the arrangement: the engines moved up into the SRAM channels and the density
table to the east, as in r08. The fences are therefore kept through both
global placements and removed before legalization.

SRAM clock taps
---------------

After the tree, the SRAM clock pins arrived at 331 to 364 ps, over the 350 ps
limit. Each SRAM is hung on the parent net of the nearest leaf buffer, and
the leaves were searched again for each SRAM after the previous SRAM's buffer
had been added. That buffer drives a macro clock pin, so it counted as a leaf,
and where the nearest real leaf lay farther away than the previous SRAM's
buffer, as it does with the fences (about 30 um), every SRAM ended on the
parent net of SRAM 0's leaf, one net across the whole row. In the free
placement of r08 each SRAM had a leaf within 3 to 14 um, and r10 builds the
same tree as r08 to 0.1 ps. With the leaves found once, the SRAM pins of r09
came to 294 to 308 ps.

Hold margins
------------

Before the change, hold was repaired to 15 ps beyond sign-off's 8 ps
uncertainty at placement (with ideal clocks), after the tree and at global
route. A count of endpoints after the tree, before hold repair, in r08's
database at FF showed where the buffers went::

    scan inputs  below 0 ps: 875   below 5 ps: 1583   below 15 ps: 3459
    data inputs  below 0 ps: 69    below 5 ps: 269    below 15 ps: 938

In r09 and r10 hold is repaired only after the tree and at global route, to
8 ps beyond the uncertainty, and on the routed database to 5 ps, which leaves
a few picoseconds for the parent's flat timing.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09 (fences)
     - r10 (no fences)
   * - hold buffers after the tree
     - 3,950
     - 2,067
     - 2,626
   * - setup, ``clk``, after the tree (flow)
     - +47.4 ps
     - +51.6 ps
     - +47.2 ps
   * - insertion delay, flops and SRAM pins (flow)
     - 265 to 292 ps, 302 to 309 ps
     - 245 to 289 ps, 294 to 308 ps
     - 265 to 292 ps, 302 to 309 ps
   * - global route: overflow, wirelength
     - 0, 396,715 um
     - 0, 454,421 um
     - 0, 394,266 um
   * - global route: setup, hold (flow)
     - +16.1 ps, +9.7 ps
     - +23.9 ps, +8.0 ps
     - +16.2 ps, -4.1 ps

The arrangement costs 15% more wire than the free placement, mostly in the
crossbar's 512 wires that cross the density table to reach the engines, and
the route stage took 46 minutes against 36. Setup at global route is 8 ps
better.

Run r10 stopped at the flow's gate after global route::

    layer_group[5].u_sram.u_macro/wdata_in[50] (fakeregfile_128x64)  258.33  254.19   -4.13 (VIOLATED)
    Error: route.tcl, 61 global route ends at 16.2 ps setup and -4.1 ps hold slack

The write data net feeds three SRAMs, and repair could not delay it for one
without breaking the others. In r09 the same pins had +8 ps.

ECO stage in r09
----------------

Detailed routing of r09 converged in ten passes (18,834, 3,589, 2,831, 54,
12, 11, 8, 7, 7, 0 violations) to setup +30.5 ps and hold +4.3 ps with
extracted parasitics. The ECO stage found eight slew misses of up to 64 ps
over the 320 ps limit, on nets of 118 to 154 loads inside the engines, each
driven by one buffer from placement repair, and four hold misses below its
5 ps margin::

    engine[1].u_engine.g_817/A1           320.00  384.31  -64.31 (VIOLATED)
    [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco: 72 nets to route again

The route of those nets stopped in its third pass on a scan enable pin of an
untouched flop::

    [ERROR DRT-1231] Pin engine\[4\].u_engine.cells_5\[39\]$_DFF_P_/SE does not have access point

The stage now routes again with that pin's net stripped too, and a second
attempt ran its 64 passes but stopped at 39 violations, spacing and shorts on
M2 and M3 between the rerouted high-fanout nets, the new buffers' nets and
the supply via stacks. With unchanged cells locked in legalization, 24 nets
were routed again and the route stopped at 23 violations. Both attempts
rerouted the same large nets among fixed neighbours in the engine row, which
sits at 58% utilization against 53% in r08.

The fix is to keep those nets from reaching detailed routing: the flow's
constraints now limit fanout to 32, so placement repair builds buffer trees
for them, and global route repairs hold to 10 ps, so that detailed routing,
which took up to 4 ps, leaves the ECO stage's 5 ps margin standing. That is
run r11.
