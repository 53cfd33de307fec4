Run r18: the input chain clocked early
======================================

Run r18 builds release 3.0 again from the RTL of run r17 with a changed
clock tree stage. Synthesis, floorplan, grid, scan insertion and placement
are those of r17 (the same stage keys). The working build ran ``make signoff
THREADS=8`` from the clock tree stage on, in a copy of the checkout, and then
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` once ``make views`` had
copied the new views. The figures below are those of that build, whose flow is
that of commit 67dc77d.

The miss of run r17
-------------------

Run r17 ended with 760 hold buffers against the project's bound of 600
(``make measure-routed``). Traced through buffers to the flip-flops and pins
that they reach, each buffer shared among its ends:

.. list-table::
   :header-rows: 1

   * - ends
     - r17
     - r18
   * - port registers of the cell streams and seeds (``D``)
     - 347
     - 180
   * - SRAM write data inputs
     - 123.3
     - 102
   * - scan inputs (``SI``)
     - 153
     - 70
   * - other functional inputs
     - 133.4
     - 131.6
   * - total
     - 756.7
     - 483.6

The inputs are timed from the mean clock arrival with a hold budget of 0 ps.
Sign-off picks a register near the mean as the reference, and in r17 that was
a density table flip-flop on the gates' tree, so the whole of both clock paths
is uncommon and carries the 5% derates. The worst input path at FF in r17
(``cell_back_tdata[3]``, sign-off's constraints, extracted parasitics)::

    157.2   reference u_density_table.shadow[175]/CLK, early
    247.5   data at u_cell_input_back.beat_data[3]/D, through hold4013 and hold4014 (HB4xp67)
    215.9   u_cell_input_back.beat_data[3]/CLK, late, leaf clkbuf_leaf_51_clk_regs
    229.5   required, with 8.0 uncertainty and 5.6 hold
     18.0   slack (MET)

The port register is clocked 58.7 ps after the reference, 40 ps of it skew
and the rest derate, so each bit took two ``HB4xp67``. The register's copy
``write_data`` follows with no logic between, and it drives the SRAM write
inputs, which ask for 50 ps of hold. The SRAM write pins were clocked behind
the port registers' copies (``wdata_in[46]``: write_data at 181.8 ps,
``wclk`` at 189.9 ps at FF), so about half of the write bits took a hold
buffer as well. Clocking only the port registers earlier moved the hold delay
onto ``write_data``, and clocking the copies too moved it onto the SRAM
inputs (run r17, tries at the tree stage).

The fix
-------

The tree stage (``flow/cts.tcl``) now treats the chain from the input port to
the SRAM as one:

* The registers behind the input ports ``cell_front_*``, ``cell_back_*``,
  ``seed_valid`` and ``seed_data`` (180, found through buffers and inverters
  from the ports) and the registers that copy them with no logic between
  (156: ``write_data`` of both streams and the seed buffer's ``store_seed``)
  leave their leaves and hang on a branch of their own: leaf buffers of at most
  20 flip-flops, branch buffers of at most six leaves, and a root buffer that
  stands beside the trunk net it taps. The stage tries each net of the trunk
  from the clock port down to its first fork and keeps the one whose mean
  arrival comes nearest to 25 ps before the mean of all registers at SS.
* The eight SRAM write gates leave the net three levels above their nearest
  leaf and hang on two buffers and a root of their own, tapped from the trunk
  at the net nearest to 35 ps before the branch at SS.
* The shift links between leaves are ordered from the latest clock arrival to
  the earliest in bands of 12 ps (``flow/scan_order.tcl``), so that a link
  between two leaves launches no earlier than it captures, short of one band.

The stage's own lines, with the placement's parasitics::

    cts: 180 port registers and 156 copies on an early branch
    early branch: tap delaynet_31_clk gives 240.5 ps, target 274.0
    early branch: tap delaynet_32_clk gives 251.3 ps, target 274.0
    early branch: tap delaynet_33_clk gives 264.6 ps, target 274.0
    early branch: tap delaynet_34_clk gives 290.5 ps, target 274.0
    early branch: tap delaynet_35_clk gives 274.8 ps, target 274.0
    early branch: tap clk_regs gives 310.7 ps, target 274.0
    early branch: tap clknet_0_clk_regs gives 332.6 ps, target 274.0
    early branch: tapped from delaynet_35_clk, 274.8 ps against 274.0
    SRAM write gates: tapped from delaynet_32_clk, 241.3 ps against 239.8
    cts: mean arrival 296.4 ps at SS, early branch 274.8

The arrivals do not rise with every step down the trunk, because the root
stands beside each tap in turn and its wire to the branch changes with it.
A first version placed the root at the centre of its branch, so the trunk
carried the root's long wire, and the latest flip-flop came at 354.4 ps at
the tree stage, over the limit of 350. With the root beside the tap it came
at 341.1 ps (r17: 343.8).

The same input path at FF in r18::

    157.7   reference u_crossbar.spine[65]/CLK, early
    210.7   data at u_cell_input_back.beat_data[3]/D, through hold4192 (HB4xp67)
    173.6   u_cell_input_back.beat_data[3]/CLK, late
    185.5   required, with 8.0 uncertainty and 3.9 hold
     25.2   slack (MET)

One buffer a bit is left. Without it the path would miss by about 8 ps. A
branch early enough for none would take the port registers past sign-off's
bound of 44.55 ps from the mean at SS, which the latest port register already
comes near (below).

Hold buffers by stage
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - r17
     - r18
   * - clock tree (no margin)
     - 640
     - 306
   * - global route (7 ps margin)
     - 115
     - 173
   * - ECO on extracted parasitics (5 ps margin)
     - 5
     - 7
   * - final, ``make measure-routed``
     - 760
     - 486

``make measure-routed`` on the final database of r18::

    hold buffers ending on      count    area_um2
    active copy inputs (D)          0         0.0
    scan inputs (SI)               56         5.7
    functional inputs             430        43.9
    SRAM inputs                     0         0.0
    total                         486        49.6
    limit 600 hold buffers: within

Global route's estimate against the extraction (``make hold-gap``), which
keeps its margin of 7 ps::

    scene  endpoints      max      p99      p95   median      min
    ff         11617     20.2      4.9      2.6      0.7     -9.6
    ss           302     27.5     17.1      4.2      1.3     -6.5

Clocks
------

``make measure-routed`` at SS: flip-flops 249.1 to 339.7 ps (r17: 260 to 336),
SRAM read pins 292.4 to 315.9 ps and write pins 237.3 to 243.0 ps (r17: all 16
at 292 to 330 ps). Sign-off ``clocks``: clock slew 44.9 ps against 60 (r17:
50.5). Port skew at SS is 43.2 ps against 44.55, at
``u_config_sync.configuration_valid``, which the flow does not move (r17: 35.2
ps, at ``u_cell_input_back.beat_data[3]``); at TT 36.5 and at FF 34.1 ps. Why
that register came later than in r17 was not traced; it is the thinnest margin
of the run.

Sign-off
--------

Sign-off on the working build (signoff 1.6d): SIGNOFF PASS, 31 checks, the
record renewed by ``--record``. The project's checks after it: ``make signoff:
every check passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r18
   * - setup ``func`` at SS, TT, FF (ps)
     - +55.4, +175.7, +229.8
     - +58.4, +224.8, +271.3
   * - setup ``shift`` at SS, TT, FF (ps)
     - +706.7, +759.0, +788.4
     - +704.9, +757.1, +787.3
   * - hold at SS, TT, FF, both modes (ps)
     - +25.5, +13.0, +5.6
     - +24.0, +12.0, +5.3
   * - power at the workload, TT (mW)
     - 50.93
     - 51.36
   * - clock tree and gates (mW, ``runs/r18_power_budget.txt``)
     - 5.08
     - 5.49
   * - cell area (um2)
     - 6,341
     - 6,321
   * - placed cells, taps and fill aside
     - 45,808
     - 45,573
   * - wire length (um)
     - 305,443
     - 307,917
   * - static drop, VDD and VSS
     - 0.89%, 1.05%
     - 0.89%, 1.04%
   * - density table area, worst read port (``make measure-routed``)
     - 1,924.5 um2, +106.1 ps
     - 1,919.6 um2, +137.3 ps
   * - DRC markers of stock classes
     - 26,565 in 14 rules
     - 26,496 in 14 rules

The wire grew by 2,474 um (0.8%), from the shift order and the new clock
branches together, and the clock tree's power by 0.4 mW.

Not done
--------

* The port registers keep one hold buffer a bit (180) and the SRAM write data
  inputs about 100. The offsets of 25 and 35 ps were set from the r17 paths
  and not swept.
* The hold-buffer figures of r17 by stage are from its run record; r18's
  global route count is that of ``5_route.odb`` less the tree's.
