Run r08: ECO stage and final sign-off
=====================================

Run r08 is run r07 taken through the ECO stage (``make eco`` at commit
e1bf9cd), then fill, GDS and views, and the whole sign-off with ``--record``,
which wrote ``runs/signoff.csv``. Stages up to detailed routing were reused
from r07 by their content keys, and a fresh build repeated it (see Rebuild).

ECO
---

The stage read the routed database with its OpenRCX parasitics at both
corners. Its own report showed the misses that sign-off had found
(``reports/5_eco_before.txt``)::

    engine[4].u_engine.g_1118/A1          320.00  327.41   -7.41 (VIOLATED)
    engine[4].u_engine.g_1115/A1          320.00  327.40   -7.40 (VIOLATED)
    engine[5].u_engine.g_1132/A1          320.00  324.92   -4.92 (VIOLATED)

and repaired them with three buffers; setup and hold needed nothing::

    eco: routed database at 29.7 ps setup and 6.4 ps hold slack
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.
    eco: 30 nets to route again

Detailed routing of those nets left 367, 14, 5 and 0 violations after its
four passes. The stage took 16 minutes on 8 threads, most of it in the
router's walk over the whole die.

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS isolation_unit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - worst slew at SS
     - 0.3228 ns (limit 0.32)
     - 0.2804 ns
   * - setup at SS, ``func`` and ``shift``
     - +29.7 ps, +705.7 ps
     - +29.7 ps, +705.7 ps
   * - hold at FF and SS
     - +8.0 ps, +25.1 ps
     - +8.0 ps, +25.2 ps
   * - clock latency, skew, port skew (sign-off)
     - 241 ps, 34.3 ps, 11.4 ps
     - 241 ps, 34.3 ps, 11.4 ps
   * - static drop, VDD and VSS
     - 2.26%, 2.01%
     - 2.26%, 2.01%
   * - placed cells, cell area, utilization
     - 50,707, 6,773 um2, 58.4%
     - 50,710, 6,774 um2, 58.5%
   * - core, die (sign-off's placement)
     - 153.8 x 101.5 um, 158.1 x 105.8 um
     - 153.8 x 101.5 um (15,613 um2), 158.1 x 105.8 um (16,735 um2)
   * - SRAM area
     - 2,247 um2
     - 2,247 um2
   * - power at the workload (SRAMs)
     - 87.52 mW (73.41)
     - 87.52 mW (73.41)

The worst setup path at SS runs from ``u_density_table.read_density[34]``
into ``engine[3].u_engine.excess_6[1][12]``, and the worst hold path at FF
from ``u_result_stage.result_data[30]`` into ``u_density_table.shadow[872]``,
a link of a scan chain. Mutants were caught at 93% and 90%, coverage is 100% of
lines and branches, and the gate-level bench passes on both netlists from
random starts and from all ones.

Project checks
--------------

On ``6_final.odb`` with the ECO stage's SPEF (``make scan-sim``,
``make four-state-sim`` with both netlists, ``make measure-routed``)::

    scan-sim: PASS, 9 chains, 7540 flops
    four-state-sim: PASS build/isolation_unit/6_final.v, 1124 clk and 36 ring_clk samples after reset, 0 with X
    clk       flip-flops    7413   278.9   244.2    34.7
    clk       SRAM pins       16   296.5   282.1    14.4
    clk insertion delay limit 350 ps: met
    SLVT 1.39 % of the cells and 2.24 % of their area, limit 32 %: within
    density table          cells   area_um2
    total                  17124     2212.8

Every read port of the density table has +158.7 ps or more of setup slack at
SS into its registers (port 4 is the worst). Every port lies on its specified
edge.

Rebuild
-------

A fresh ``make signoff THREADS=8`` on a clean clone of commit 8ed9c87, with an
empty build folder, repeated the run: the same violation counts in every
router pass, the same three ECO buffers, and ``SIGNOFF PASS isolation_unit:
30 passed``, the record check among them, then ``make signoff: every check
passed``. Flow and sign-off took about 85 minutes on 8 threads.

What was not judged
-------------------

The DRC deck ran on 36 of the die's 176 windows, as sign-off draws them, and
judged no marker of the 17 classes that stock blocks also break (28,291 such
markers).
