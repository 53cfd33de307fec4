Release 3.1
===========

Release 3.1 of ``isolation_unit`` is commit 987cbb1: the RTL, flow and views
of run r19 (``runs/r19_seed_ready.rst``). The release build was a clean
clone of that commit with an empty build folder, which ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` from synthesis to GDS, views, sign-off and
the project's checks in one command, in 55 minutes. Its netlist, views, GDS
and SPEF equal those of the working build of run r19 byte for byte, the GDS
and SPEF with their dates left out.

Sign-off
--------

``signoff run signoff/isolation_unit.toml --release`` (signoff 1.6d) on the
release build, with ``signoff/pending`` empty, after the record
``runs/signoff.csv`` had been renewed by ``--record`` on the working build
(SIGNOFF PASS, 31 checks)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 27 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  macros       7 of 7 items passed, 36 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 80 s
    PASS  electrical   13 of 13 items passed, 82 s
    PASS  crossings    6 of 6 items passed, 84 s
    PASS  slack        36 of 36 items passed, 89 s
    PASS  corners      11 of 11 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  frozen       4 of 4 items passed, 103 s
    PASS  gatesim      24 of 24 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 169 s
    PASS  lvs          7 of 7 items passed, 178 s
    PASS  clocks       16 of 16 items passed, 196 s
    PASS  exceptions   3 of 3 items passed, 196 s
    PASS  constrained  19 of 19 items passed, 196 s
    PASS  sdc          21 of 21 items passed, 197 s
    PASS  power        4 of 4 items passed, 251 s
    PASS  routing      6 of 6 items passed, 262 s
    PASS  drc          3 of 3 items passed, 262 s
    PASS  ir           2 of 2 items passed, 299 s
    PASS  rtl          6 of 6 items passed, 299 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       8 of 8 items passed, 200 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_frame_latency_cycles=872 bench_results_per_frame=12 bench_engines=6 synth_cells=44250 die_area_um2=16735 core_area_um2=15613 cell_area_um2=6282.6 wire_length_um=3.0486e+05 power_mw=51.413 period_ns=0.891 setup_slack_ns=0.063371 hold_slack_ns=0.005457 timed_endpoints=32028 exceptions=11 excepted_endpoints=268 max_delays_ns=0.891 seeds_per_engine_frame=2
    SIGNOFF PASS isolation_unit: 32 passed; not applicable: antenna, levels

The figures line of the run::

    figures: bench_frame_latency_cycles=872 bench_results_per_frame=12 bench_engines=6
      synth_cells=44250 die_area_um2=16735 core_area_um2=15613 cell_area_um2=6282.6
      wire_length_um=3.0486e+05 power_mw=51.413 period_ns=0.891 setup_slack_ns=0.063371
      hold_slack_ns=0.005457 timed_endpoints=32028 exceptions=11 excepted_endpoints=268
      max_delays_ns=0.891 seeds_per_engine_frame=2

Project checks
--------------

The project's checks of ``make signoff`` then ran on the release build, and
the command ended with ``make signoff: every check passed``::

    scan-sim: PASS, 9 chains, 7535 flops, 544 spare cells set aside
    four-state-sim: PASS build/isolation_unit/6_final.v, 1124 clk and 36 ring_clk samples after reset, 0 with X
    SLVT 2.04 % of the cells and 3.40 % of their area, limit 32 %: within
    total                         484        49.4
    limit 600 hold buffers: within
    clk       flip-flops    7408   314.2   239.2    75.0  u_density_table.port[1].column[6].selected[2]$_DFF_P_/CLK
    clk       SRAM pins       16   285.3   217.4    67.9  layer_group[6].u_sram.u_macro/rclk
    clk insertion delay limit 350 ps: met
    total                  13500     1910.3
    5        148.5  u_density_table.port[5].index_ring[1]$_DFF_P_/QN  ->  u_density_table.port[5].column[3].selected[3]$_DFF_P_/D
    view check: every item passed in views
    spare report: PASS, 544 spares and 34 tie cells in 34 clusters, 0 failures (build/isolation_unit/6_final.odb)
    floorplan check: every item passed in build/isolation_unit/6_final.odb

``make verify-faults`` ran on the working build of run r19 and ended with
``verify-faults: every check failed on its bad input``, the planted late
clock (655.3 ps), the SLVT swap (98.87% of the cells) and the hold bound
(1,184 planted against a limit of 834) among them.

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
     - 67,400,448
     - 514487312f2a1d5b
   * - parasitics, SS and FF, date left out
     - ``build/isolation_unit/views/isolation_unit.spef``
     - 78,383,773
     - 4a345df19775d182
   * - netlist
     - ``build/isolation_unit/views/isolation_unit.v``
     - 6,187,600
     - 7ddb6fee1b06957f
   * - abstract
     - ``views/isolation_unit.lef``
     - 45,654
     - 52a2652368c99b4a
   * - timing, SS, with derates
     - ``views/isolation_unit_ss.lib``
     - 200,311
     - bf63d935c494e4ae
   * - timing, FF, with derates
     - ``views/isolation_unit_ff.lib``
     - 199,903
     - 54e4d7bc4f7d7c4c
   * - constraints, func, SS
     - ``views/isolation_unit_func_ss.sdc``
     - 68,722
     - 32c25623ba7e5b6b
   * - constraints, func, FF
     - ``views/isolation_unit_func_ff.sdc``
     - 68,722
     - 73fa603106485f45
   * - constraints, shift, SS
     - ``views/isolation_unit_shift_ss.sdc``
     - 68,985
     - cd40aaba67d7f0a6
   * - constraints, shift, FF
     - ``views/isolation_unit_shift_ff.sdc``
     - 68,985
     - c99afc19e44a786b

The constraints name the finish key ``bd06b1c2d24d``. The checksums of GDS and
SPEF are those of ``scripts/undated.py checksum``, and the parasitics file is
78,383,806 bytes with its date. The abstract is byte-identical to those of
releases 1.0 to 3.0.

CI
--

``.ci/run`` on a clean clone of commit f3bbea9, whose build inputs are those
of 987cbb1 less the views and the record, with an empty ``HOME`` passed
``check: 5 passed, 0 failed`` in 478 s.
