Run r11: slew margins before routing, arranged layout
=====================================================

Run r11 is run r09 (units in their planned areas) with repair working to 80%
of the slew limit at placement and 70% at global route, and hold repaired to
10 ps at global route (commit 88e29b6, 8 threads). It stopped in the ECO
stage, so it has no sign-off.

A fanout limit of 32 in the flow's constraints was tried first, to give the
large engine nets of r09 buffer trees before routing. The timing-driven
global placement stopped in its virtual repair::

    [CRITICAL RSZ-2008] buffering pin engine\[5\].u_engine.g_595/Y: wire step options empty

``r11_layout.png`` is the routed database of r11 drawn by
``flow/unit_map.py``, cells coloured by unit as in the README's picture: the
density table under the middle of the SRAM row, the engines in a row under
it, median units and seed buffer at the west edge, result stage at the east
edge.

Route
-----

At global route the 30% margin found 26 slew misses and added 35 buffers;
setup was +29.0 ps. Detailed routing converged in nine passes (18,560, 3,621,
2,850, 76, 15, 13, 12, 12, 0) to setup +30.8 ps and hold +5.1 ps with
extracted parasitics. The route stage took 54 minutes. Two engine nets still broke the slew
limit, where r09 had eight::

    engine[0].u_engine.g_785/A1           320.00  363.90  -43.90 (VIOLATED)

so the estimate at global route was still about 30% short of the routed slew
on those nets.

ECO stage
---------

The ECO stage added two buffers and routed four nets again. The route stopped
twice on scan enable pins that the ECO had not touched, each time on a
different flop::

    [ERROR DRT-1231] Pin u_density_table.port\[1\].column\[0\].selected\[3\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin engine\[3\].u_engine.cells_5\[10\]$_DFF_P_/SE does not have access point

With both scan enable nets stripped too, the third attempt ran its 64 passes
and stopped at 92 violations (284, 108, 114, then 92 in every pass), 61 of
them on M2, mostly end-of-line keep-out and shorts around the rerouted scan
enable nets::

    Error: eco.tcl, 141 eco route left 92 violations, see build/isolation_unit/reports/5_eco_drc.rpt

Diagnosis
---------

The arranged layout routes clean from scratch, but routing a few nets again
on the finished database fails. Runs r09 and r11 both ended so, and r08 (free
placement, 30 nets) did not. Two causes are left open. The router stops on
scan enable pins of untouched flops, a different one each time, and stripping
their nets brings in large nets that it then cannot finish among fixed
neighbours. And the slew of the large engine nets after detailed routing is
about 30% above the global-route estimate, so they reach the ECO at all.

Swapping the two nets' drivers to their SLVT twins on the routed database,
which keeps the footprint and the wires, was tried once at the end (ECO stage
with the swap ahead of repair, not committed). Both nets still broke the limit
and repair buffered them again::

    eco: place3127 from BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL
    eco: place3087 from BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL
    [INFO RSZ-0034] Found 2 slew violations.

Not tried for lack of time: lowering the engine row's utilization (58% in its
area against 53% in r08) by moving part of the density table's area into the
SRAM row's channels, which the arranged layout leaves at 9% utilization, and
splitting the large engine nets by name before global placement.
