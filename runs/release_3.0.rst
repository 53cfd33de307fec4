Release 3.0
===========

Release 3.0 of ``isolation_unit`` is commit 67dc77d: the RTL, flow and views
of run r18 (``runs/r18_hold_chain.rst``). The release build was a clean
clone of that commit with an empty build folder, which ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` from synthesis to GDS, views, sign-off and
the project's checks in one command, in 69.7 minutes. Its netlist, views, GDS
and SPEF equal those of the working build of run r18 byte for byte, the GDS
and SPEF with their dates left out. The first build of 3.0, commit f3dcfac
(run r17), missed the project's bound of 600 hold buffers with 760; the record
of that build is in this file at that commit.

Sign-off
--------

``signoff run signoff/isolation_unit.toml --release`` (signoff 1.6d) on the
release build, with ``signoff/pending`` empty, after the record
``runs/signoff.csv`` had been renewed by ``--record`` on the working build
(SIGNOFF PASS, 31 checks)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  macros       7 of 7 items passed, 79 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  bench        16 of 16 items passed, 92 s
    PASS  crossings    6 of 6 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 124 s
    PASS  electrical   13 of 13 items passed, 127 s
    PASS  slack        36 of 36 items passed, 135 s
    PASS  corners      11 of 11 items passed, 136 s
    PASS  frozen       4 of 4 items passed, 157 s
    PASS  gatesim      24 of 24 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 238 s
    PASS  lvs          7 of 7 items passed, 259 s
    PASS  clocks       16 of 16 items passed, 289 s
    PASS  exceptions   3 of 3 items passed, 289 s
    PASS  constrained  19 of 19 items passed, 289 s
    PASS  power        4 of 4 items passed, 290 s
    PASS  sdc          21 of 21 items passed, 290 s
    PASS  drc          3 of 3 items passed, 362 s
    PASS  routing      6 of 6 items passed, 369 s
    PASS  ir           2 of 2 items passed, 374 s
    PASS  rtl          6 of 6 items passed, 437 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       8 of 8 items passed, 230 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_frame_latency_cycles=872 bench_results_per_frame=12 bench_engines=6 synth_cells=44262 die_area_um2=16735 core_area_um2=15613 cell_area_um2=6321.4 wire_length_um=3.0792e+05 power_mw=51.359 period_ns=0.891 setup_slack_ns=0.058401 hold_slack_ns=0.005292 timed_endpoints=32028 exceptions=11 excepted_endpoints=268 max_delays_ns=0.891 seeds_per_engine_frame=2
    SIGNOFF PASS isolation_unit: 32 passed; not applicable: antenna, levels

The figures line of the run::

    figures: bench_frame_latency_cycles=872 bench_results_per_frame=12 bench_engines=6
      synth_cells=44262 die_area_um2=16735 core_area_um2=15613 cell_area_um2=6321.4
      wire_length_um=3.0792e+05 power_mw=51.359 period_ns=0.891 setup_slack_ns=0.058401
      hold_slack_ns=0.005292 timed_endpoints=32028 exceptions=11 excepted_endpoints=268
      max_delays_ns=0.891 seeds_per_engine_frame=2

Project checks
--------------

The project's checks of ``make signoff`` then ran on the release build, and
the command ended with ``make signoff: every check passed``::

    scan-sim: PASS, 9 chains, 7535 flops, 544 spare cells set aside
    four-state-sim: PASS build/isolation_unit/6_final.v, 1124 clk and 36 ring_clk samples after reset, 0 with X
    hold buffers ending on      count    area_um2
    active copy inputs (D)          0         0.0
    scan inputs (SI)               56         5.7
    functional inputs             430        43.9
    SRAM inputs                     0         0.0
    total                         486        49.6
    limit 600 hold buffers: within
    clk       flip-flops    7408   339.7   249.1    90.7  u_core_reset_sync.stage1$_DFF_P_/CLK
    clk       SRAM pins       16   315.9   237.3    78.6  layer_group[7].u_sram.u_macro/rclk
    clk insertion delay limit 350 ps: met
    density table          cells   area_um2
    total                  13576     1919.6
    port  slack_ps  start -> end
    3        137.3  u_density_table.port[3].index_ring[1]$_DFF_P_/QN  ->  u_density_table.port[3].column[2].selected[5]$_DFF_P_/D
    4        137.3  u_density_table.port[4].index_ring[0]$_DFF_P_/QN  ->  u_density_table.port[4].column[1].selected[8]$_DFF_P_/D
    view check: every item passed in views
    spare report: PASS, 544 spares and 34 tie cells in 34 clusters, 0 failures (build/isolation_unit/6_final.odb)
    floorplan check: every item passed in build/isolation_unit/6_final.odb

``make verify-faults`` ran on the working build of run r18 and ended with
``verify-faults: every check failed on its bad input``, the hold bound among
them (1,186 planted against a limit of 836).

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256, first 16 digits
   * - layout, date left out
     - ``build/isolation_unit/6_final.gds``
     - 67,671,810
     - f53ba62c2d1f5541
   * - parasitics, SS and FF, date left out
     - ``build/isolation_unit/views/isolation_unit.spef``
     - 78,897,394
     - 9a57f7ff47f8c2da
   * - netlist
     - ``build/isolation_unit/views/isolation_unit.v``
     - 6,203,639
     - 3a1726d97309e6fc
   * - abstract
     - ``views/isolation_unit.lef``
     - 45,654
     - 52a2652368c99b4a
   * - timing, SS, with derates
     - ``views/isolation_unit_ss.lib``
     - 200,420
     - 6d4fb91e3d289de6
   * - timing, FF, with derates
     - ``views/isolation_unit_ff.lib``
     - 199,991
     - 34d4b37ee92763ef
   * - constraints, func, SS
     - ``views/isolation_unit_func_ss.sdc``
     - 68,722
     - 9f94d9a7f8f584ae
   * - constraints, func, FF
     - ``views/isolation_unit_func_ff.sdc``
     - 68,722
     - a83ba11667147f13
   * - constraints, shift, SS
     - ``views/isolation_unit_shift_ss.sdc``
     - 68,985
     - e726a39e724d1c48
   * - constraints, shift, FF
     - ``views/isolation_unit_shift_ff.sdc``
     - 68,985
     - 9ddcd800521d5cb0

The constraints name the finish key ``f5352d439caa``. The checksums of GDS and
SPEF are those of ``scripts/undated.py checksum``, and the parasitics file is
78,897,429 bytes with its date. The abstract is byte-identical to those of
releases 1.0 to 2.1.

CI
--

``.ci/run`` on a clean clone of commit 67dc77d with an empty ``HOME`` passed
``check: 5 passed, 0 failed`` in 508 s, with the release build running beside
it.
