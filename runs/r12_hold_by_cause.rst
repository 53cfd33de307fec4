Run r12: scan chains by leaf buffer, hold repair after the tree
===============================================================

Run r12 (commit bccf9b1) starts from the global placement of run r08, which
its stages repeat, and changes what comes after it. The chains are stitched
again after the clock tree so that flops on one leaf buffer follow each other,
hold repair before the tree is gone, the tree stage repairs hold to 12 ps over
the constraints and global route to 7 ps, and the placement stage bounds
fanout at 40. The ECO stage ran with the padding of commit 22d53c2. A variant,
r12b, repeated the tree and global route with no hold margin at the tree.

Where r08's hold buffers were
-----------------------------

``make measure-routed`` on r08's final database counts the cells that
``repair_timing -hold`` added by what they end on::

    hold buffers ending on    count    area_um2
    scan inputs (SI)           2871       293.0
    functional inputs          1522       155.3
    SRAM inputs                   2         0.2
    total                      4395       448.6

The chains were stitched by location at global placement, before the tree
existed, so consecutive flops were often on different leaf buffers, whose
arrivals spread over 35 ps at SS. r08's worst hold path at FF was such a
link, from ``u_result_stage.result_data[30]`` into
``u_density_table.shadow[872]``. The repair also ran before the tree, where
every clock is ideal, with a 15 ps margin.

The estimate's error
--------------------

The hold slack of every endpoint of r08's routed database was read three
times in one session: with placement parasitics, with global routes and with
the extracted SPEF. Of the 8,593 endpoints below 40 ps at FF, the placement
estimate lay between 36 ps under and 34 ps over the extracted slack, 11.7 ps
over at the 99th percentile. The global route estimate lay between 10.5 ps
under and 15.1 ps over, 6.4 ps at the 99th percentile. The margins of r12
follow from that: 12 ps at the tree and 7 ps at global route.

Chains after the tree
---------------------

``flow/scan_order.tcl`` reads the chains of the placement's report, keeps
a synchronizer's two stages together, groups the items by the leaf buffer
that drives their clock pin, and deals the groups into eight columns of equal
flop count. Each column runs up its west half and down its east half, as
before, and inside a group the nearest item comes next. The chains keep their
ports and clocks (911 to 939 flops, and 127 on ``ring_clk``). The scan shift
simulation passes on the tree's database::

    scan-sim: PASS, 9 chains, 7540 flops

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r12
     - r12b
   * - hold margin at the tree, at global route
     - 15 ps (also before the tree), 15 ps
     - 12 ps, 7 ps
     - 0 ps, 7 ps
   * - hold buffers before the tree, after it
     - 272, 3,950
     - none, 1,421
     - none, 434
   * - of them on scan links, functional inputs, SRAM inputs
     -
     - 200, 1,140, 81
     -
   * - hold buffers added at global route
     - 173
     - 24
     - 511
   * - global route: setup at SS, hold at FF and SS
     - +8.5, +9.7, +30.0 ps
     - +7.9, +7.0, +26.0 ps
     - +3.1, +3.7, +9.6 ps
   * - routed and extracted: setup at SS, hold at FF and SS
     - +29.7, +6.4, +25.1 ps
     - +7.6, +1.1, +4.0 ps
     - not routed
   * - routed wire length
     - 313,572 um
     - 309,632 um
     -

Of r12's 1,140 functional hold buffers, 579 end on the density table, most
of them between a ``shadow`` entry and its ``active`` copy. The two are placed
side by side, but each hangs below its own clock gate, so they sit on
different leaf buffers with arrivals from 265 to 291 ps at SS.

r12b repaired 945 hold buffers in all. With no margin at the tree, the
global route repair added nearly all of them, with its better estimate, and
both corners stayed positive. Its one low endpoint was the first flop of
chain 5 (``u_config_sync.configuration[57]/SI``, 3.7 ps at FF and 9.6 ps at
SS), from the port ``scan_in[5]``: it read 7.0 ps while the repair ran and
lost 3 ps once the new buffers were legalized and their nets routed again.
The other SS endpoints stayed at 22.8 ps or more.

Setup
-----

r12 routed with 7.6 ps of setup at SS, against 29.7 ps in r08. The worst
path runs from ``u_density_table.port[3].index_ring[0]``, which selects a
column in 481 loads, to ``port[3].column[1].selected[2]``::

    32   41.38  116.10   59.19  376.59 ^ place3272/Y (BUFx5_ASAP7_75t_L)
    11   11.44  112.75   86.96  463.54 v u_density_table.g_2252/Y (INVx1_ASAP7_75t_SL)
     1    1.48   17.10   50.41  513.95 v place2782/Y (BUFx10_ASAP7_75t_L)
    25   30.11  146.39   73.06  587.01 v fanout4281/Y (BUFx2_ASAP7_75t_L)
    40   37.63  112.48   73.29  660.30 v fanout4280/Y (BUFx3_ASAP7_75t_SL)
     1    0.96   18.77   89.67  749.97 v place2775/Y (BUFx10_ASAP7_75t_L)
    35   31.25  152.15   74.10  824.07 v fanout4202/Y (BUFx2_ASAP7_75t_L)
    40   32.57  110.05   85.82  909.89 v fanout4201/Y (BUFx3_ASAP7_75t_L)

The fanout bound of 40 split the placer's buffers of this select (up to 83
loads each) into chains, eight buffers deep. The bound was raised to 64 for
the next run, just under the smallest net that broke the slew limit in r08
(74 loads), and global route now repairs slew to 30% below the limit, which
is about how far the routed slew of those nets lay above the estimate.

What was not done
-----------------

r12 did not go on to fill, views or sign-off, and r12b was stopped after
global route. Their figures above are the flow's own.
