Run r19: seed_ready in reset, and a hub on the early branch
===========================================================

Run r19 builds release 3.1 from the RTL in which ``seed_ready`` is the ready
register AND NOT the synchronized core reset, so that the port is low at
every edge at which the core reset acts (*Interface of the isolation unit*,
Core reset alone). The working build ran ``make signoff THREADS=8`` from an
empty build folder in a copy of the checkout, with the clock tree stage run
again twice as below, and then ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
once ``make views`` had copied the new views. The figures below are those of
that build, whose flow and views are those of commit 987cbb1.

The change in the netlist
-------------------------

Synthesis gives the port a ``NOR2x1`` of the ready register's ``QN`` and the
inverted synchronizer output, so the synchronizer's second stage
(``u_core_reset_sync.reset_n_out``) is now a port register too. The port's
worst setup path at SS (OpenROAD's timer on the final database and its SPEF,
with the constraints of mode ``func``) runs through the reset's own
buffers::

    285.3   u_core_reset_sync.reset_n_out/CLK
    359.3   QN (SDFHx1)
    440.3   g_13/Y (INVx3), the core reset
    499.2   u_seed_buffer.g_3418/Y (NOR2x1)
    582.6   seed_ready, through two BUFx2
    779.0   required, with 27.0 uncertainty and the output delay of 360
    196.3   slack (MET)

The clock-to-output arc of ``seed_ready`` in the FF view grew from 227.6 ps
(release 3.0) to 296.8 ps rising and 299.3 ps falling, since it now starts at
the synchronizer.

The early branch
----------------

The new netlist placed the trunk's taps differently. With the clock tree
stage of r18, the tap nearest the early branch's target came 14 ps late::

    early branch: tap delaynet_39_clk gives 238.6 ps, target 264.1
    early branch: tap delaynet_40_clk gives 234.3 ps, target 264.1
    early branch: tap delaynet_41_clk gives 278.2 ps, target 264.1
    early branch: tapped from delaynet_41_clk, 278.2 ps against 264.1

The branch was then only 8.6 ps ahead of the mean of 286.8 ps at SS, and
hold repair at the tree added 487 buffers (r18: 306). That build was
stopped in detailed routing.

A second try kept the taps and let the root take one of five cells at each
of them. The stage picked ``delaynet_39_clk`` with a ``BUFx6f``, at 256.6 ps
mean, but the flops of the branch spread from 197.8 to 292.2 ps, 88.3 ps
before the mean to 6.1 after it, with the placement's parasitics. The root
stood beside its tap at (79.8, 11.1) and drove the eight branch buffers on
the west side of the die over one long net, whose inputs came 142.7 to
217.9 ps. That would have failed sign-off's bound of 44.55 ps on the port
registers, and the build did not go on.

The stage now puts a hub buffer (``BUFx16f``) at the centre of the branch
buffers. The root beside its tap drives only the hub, so its long wire has
one load and moves every branch alike, and the root's cell sets the
arrival. The stage's lines in r19::

    cts: 180 port registers and 156 copies on an early branch
    early branch: tap delaynet_41_clk with BUFx16f_ASAP7_75t_SL gives 256.8 ps, target 264.1
    early branch: tap delaynet_41_clk with BUFx8_ASAP7_75t_SL gives 265.7 ps, target 264.1
    early branch: tap delaynet_41_clk with BUFx6f_ASAP7_75t_SL gives 261.9 ps, target 264.1
    early branch: tap delaynet_41_clk with BUFx4f_ASAP7_75t_SL gives 270.4 ps, target 264.1
    early branch: tapped from delaynet_41_clk with BUFx8_ASAP7_75t_SL, 265.7 ps against 264.1
    SRAM write gates: tapped from delaynet_39_clk with BUFx12f_ASAP7_75t_SL, 231.4 ps against 230.7
    cts: mean arrival 286.0 ps at SS, early branch 265.7

The branch inputs now lie within 7 ps of each other, and its flops at 259.2
to 280.6 ps at SS (27.0 to 5.7 ps before the mean) and 14.3 ps before to 1.7
ps after it at FF, with the placement's parasitics.

Hold buffers by stage
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - r18
     - r19
   * - clock tree (no margin)
     - 306
     - 337
   * - global route (7 ps margin)
     - 173
     - 131
   * - ECO on extracted parasitics (5 ps margin)
     - 7
     - 16
   * - final, ``make measure-routed``
     - 486
     - 484

``make measure-routed`` on the final database of r19::

    hold buffers ending on      count    area_um2
    active copy inputs (D)          0         0.0
    scan inputs (SI)               85         8.7
    functional inputs             399        40.7
    SRAM inputs                     0         0.0
    total                         484        49.4
    limit 600 hold buffers: within

Global route's estimate against the extraction (``make hold-gap``)::

    scene  endpoints      max      p99      p95   median      min
    ff         11769     22.1      7.0      3.1      0.7     -8.8
    ss           309     32.3     14.1      5.0      1.7     -5.4

Clocks
------

``make measure-routed`` at SS::

    clk       flip-flops    7408   314.2   239.2    75.0  u_density_table.port[1].column[6].selected[2]$_DFF_P_/CLK
    clk       SRAM pins       16   285.3   217.4    67.9  layer_group[6].u_sram.u_macro/rclk
    clk insertion delay limit 350 ps: met

The SRAM read pins are at 281.8 to 285.3 ps and the write pins at 217.4 to
220.4 ps (r18: 292.4 to 315.9 and 237.3 to 243.0). The measurement now fails
a database whose latest ``clk`` sink is over 350 ps, and one with more than
32% SLVT. Sign-off ``clocks``: clock slew 50.6 ps against 60 (r18: 44.9).
Port skew at SS is 29.9 ps against 44.55, at
``u_cell_input_back.beat_data[18]``, on the early branch (r18: 43.2 ps, at
``u_config_sync.configuration_valid``); 26.3 ps at TT and 25.8 ps at FF, at
``u_median_back.order_energy[3][0]``.

Sign-off
--------

Sign-off on the working build (signoff 1.6d): SIGNOFF PASS, 31 checks, the
record renewed by ``--record``. The project's checks after it: ``make signoff:
every check passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
   * - setup ``func`` at SS, TT, FF (ps)
     - +58.4, +224.8, +271.3
     - +63.4, +206.0, +258.8
   * - setup ``shift`` at SS, TT, FF (ps)
     - +704.9, +757.1, +787.3
     - +688.3, +748.5, +781.3
   * - hold at SS, TT, FF, both modes (ps)
     - +24.0, +12.0, +5.3
     - +24.9, +12.9, +5.5
   * - power at the workload, TT (mW)
     - 51.36
     - 51.41
   * - clock tree and gates (mW, ``runs/r19_power_budget.txt``)
     - 5.49
     - 5.55
   * - cell area (um2)
     - 6,321
     - 6,283
   * - placed cells, taps and fill aside
     - 45,573
     - 45,242
   * - wire length (um)
     - 307,917
     - 304,864
   * - static drop, VDD and VSS
     - 0.89%, 1.04%
     - 0.92%, 1.01%
   * - density table area, worst read port (``make measure-routed``)
     - 1,919.6 um2, +137.3 ps
     - 1,910.3 um2, +148.5 ps
   * - DRC markers of stock classes
     - 26,496 in 14 rules
     - 26,023 in 14 rules

Not done
--------

* The port registers keep one hold buffer a bit, as in r18. The offsets of
  25 and 35 ps were kept and not swept.
* The hold buffers of r19 were not traced to their ends as those of r18
  were. ``make measure-routed`` counts them by the class of their first end.
* The second try's figures are from the placement's parasitics at the tree
  stage; it was not routed.
