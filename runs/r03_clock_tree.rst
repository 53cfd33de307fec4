Run r03: placement and clock tree with six engines
==================================================

With ``ENGINES = 6`` and every mapped cell named under its unit, the flow ran
from synthesis through the clock tree (``make cts``). Placement met setup at
SS with the flow's constraints, so the clock tree was built as planned: SLVT
buffers, clock wires estimated on M5, and the SRAM clock pins taken off the
macro tree and hung on the register tree with their own leaf buffers.

Insertion delay at SS, from ``make measure-cts`` on ``4_cts.odb``
(placement parasitics, the constraints' port driver and derates)::

    clock     sinks        count  max_ps  min_ps skew_ps  latest
    clk       flip-flops    7411   289.4   248.8    40.6  engine[0].u_engine.density_group[1]$_DFF_P_/CLK
    clk       SRAM pins       16   302.9   296.8     6.1  layer_group[6].u_sram.u_macro/rclk
    ring_clk  flip-flops     127   264.2   242.3    21.9  u_ring_reset_sync.stage1$_DFF_P_/CLK
    clk insertion delay limit 350 ps: met

The tree has 572 buffers, all SLVT. SLVT cells are 1.4% of the cells (703 of
50,271) and 2.3% of their area, against the limit of 32%.

Timing after the tree and repair, from the flow's report
(``reports/4_cts_timing.txt``)::

    wns max 0.00
    tns max 0.00
    worst slack min 14.74

Setup slack at SS is +58.8 ps in the ``clk`` group, hold +27.9 ps at SS and
+14.7 ps at FF. An earlier tree of the same run, built while the flow's
constraints still bounded ``scan_en`` into the ``ring_clk`` domain by one core
period, failed that bound by 104.6 ps (``scan_en`` to the scan enable of
``u_config_ring.holding[40]``). ``scan_en`` now has half the shift period in
both domains, and the path has 712 ps of slack.

The density table's read ports at SS after the tree, from
``scripts/measure_layout.tcl`` (section ``density``) on ``4_cts.odb``::

    port     from_active_ps   into_density_ps  all_registers_ps
    0                 515.2             381.1             277.4
    1                 454.2             396.0             159.3
    2                 516.6             339.9             236.1
    3                 514.1             408.4             264.2
    4                 506.1             346.5             225.8
    5                 508.3             419.5             231.8

The table holds 16,974 cells and 2,198 um2. Every read port closes at the full
clock with no exception. These figures use placement parasitics; the figures
from the routed database replace them once routing has run.

The global placer did not follow the plan's arrangement of units (density
table under the middle of the spine, engines in a row under it): it put the
table in the east half and the engines in the middle, next to the SRAM row
(``runs/layout.png``). Timing closes this way, so no region constraints were
added; the arrangement is an open item of the floorplan.
