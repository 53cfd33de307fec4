Release 3.0
===========

Release 3.0 of ``isolation_unit`` is commit f3dcfac: the RTL, flow and views
of run r17 (``runs/r17_power_recovery.rst``). The release build was a clean
clone of that commit with an empty build folder, which ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` from synthesis to GDS, views and sign-off
in one command. Its netlist, views, GDS and SPEF equal those of the working
build of run r17 byte for byte, the GDS and SPEF with their dates left out.

Sign-off
--------

``signoff run signoff/isolation_unit.toml --release`` (signoff 1.6d) on the
release build, with ``signoff/pending`` empty, after the record
``runs/signoff.csv`` had been renewed by ``--record`` on the working build
(SIGNOFF PASS, 31 checks)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  macros       7 of 7 items passed, 52 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  design       14 of 14 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  parasitics   3 of 3 items passed, 109 s
    PASS  electrical   13 of 13 items passed, 110 s
    PASS  crossings    6 of 6 items passed, 117 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  corners      11 of 11 items passed, 129 s
    PASS  frozen       4 of 4 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 199 s
    PASS  gatesim      24 of 24 items passed, 207 s
    PASS  lvs          7 of 7 items passed, 247 s
    PASS  exceptions   3 of 3 items passed, 266 s
    PASS  clocks       16 of 16 items passed, 267 s
    PASS  constrained  19 of 19 items passed, 267 s
    PASS  sdc          21 of 21 items passed, 267 s
    PASS  power        4 of 4 items passed, 313 s
    PASS  routing      6 of 6 items passed, 316 s
    PASS  drc          3 of 3 items passed, 356 s
    PASS  ir           2 of 2 items passed, 379 s
    PASS  rtl          6 of 6 items passed, 415 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       8 of 8 items passed, 258 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_frame_latency_cycles=872 bench_results_per_frame=12 bench_engines=6 synth_cells=44262 die_area_um2=16735 core_area_um2=15613 cell_area_um2=6341 wire_length_um=3.0544e+05 power_mw=50.934 period_ns=0.891 setup_slack_ns=0.055448 hold_slack_ns=0.005639 timed_endpoints=32028 exceptions=11 excepted_endpoints=268 max_delays_ns=0.891 seeds_per_engine_frame=2
    SIGNOFF PASS isolation_unit: 32 passed; not applicable: antenna, levels

The figures line of the run::

    figures: bench_frame_latency_cycles=872 bench_results_per_frame=12 bench_engines=6
      synth_cells=44262 die_area_um2=16735 core_area_um2=15613 cell_area_um2=6341
      wire_length_um=3.0544e+05 power_mw=50.934 period_ns=0.891 setup_slack_ns=0.055448
      hold_slack_ns=0.005639 timed_endpoints=32028 exceptions=11 excepted_endpoints=268
      max_delays_ns=0.891 seeds_per_engine_frame=2

Project checks
--------------

The project's checks of ``make signoff`` then ran on the release build. All
passed but the layout measurements, which fail on the hold-buffer bound, so
the command ended with ``make signoff: failed: measure-routed`` after 67.8
minutes in all::

    scan-sim: PASS, 9 chains, 7535 flops, 544 spare cells set aside
    four-state-sim: PASS build/isolation_unit/6_final.v, 1124 clk and 36 ring_clk samples after reset, 0 with X
    measure: FAIL, 760 hold buffers, limit 600
    view check: every item passed in views
    spare report: PASS, 544 spares and 34 tie cells in 34 clusters, 0 failures (build/isolation_unit/6_final.odb)
    floorplan check: every item passed in build/isolation_unit/6_final.odb

The measurement stops at its hold section, so its clock and density sections
were run again on their own on the release build's final database
(``MEASURE="clock density"``), and give the insertion delays, the table area
and the read port slacks of the README's table::

    clk       flip-flops    7408   335.6   260.3    75.2  u_core_reset_sync.stage1$_DFF_P_/CLK
    clk       SRAM pins       16   329.8   291.6    38.1  layer_group[6].u_sram.u_macro/rclk
    clk insertion delay limit 350 ps: met
    density table          cells   area_um2
    total                  13625     1924.5
    port  slack_ps  start -> end
    4        106.1  u_density_table.port[4].index_ring[0]$_DFF_P_/QN  ->  u_density_table.port[4].column[1].selected[5]$_DFF_P_/D

The hold buffers end on 143 scan inputs, 615 other functional inputs and 2
SRAM inputs, and the run record traces 347 of them to the port registers.
``make verify-faults`` ran on the working build and ended with
``verify-faults: every check failed on its bad input``.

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
     - 67,712,856
     - c069918f10373694
   * - parasitics, SS and FF, date left out
     - ``build/isolation_unit/views/isolation_unit.spef``
     - 78,910,896
     - 416940767342d50c
   * - netlist
     - ``build/isolation_unit/views/isolation_unit.v``
     - 6,216,513
     - 1d0d1f4e135643de
   * - abstract
     - ``views/isolation_unit.lef``
     - 45,654
     - 52a2652368c99b4a
   * - timing, SS, with derates
     - ``views/isolation_unit_ss.lib``
     - 200,159
     - f17264b32ec1395f
   * - timing, FF, with derates
     - ``views/isolation_unit_ff.lib``
     - 200,016
     - 26b54880fd06f16e
   * - constraints, func, SS
     - ``views/isolation_unit_func_ss.sdc``
     - 68,722
     - a0c1a24557a8c814
   * - constraints, func, FF
     - ``views/isolation_unit_func_ff.sdc``
     - 68,722
     - 7abd0c260d61cd64
   * - constraints, shift, SS
     - ``views/isolation_unit_shift_ss.sdc``
     - 68,985
     - 46aef8e15c6d5599
   * - constraints, shift, FF
     - ``views/isolation_unit_shift_ff.sdc``
     - 68,985
     - de0197a8a478fb91

The constraints name the finish key ``ef06ed515397``. The checksums of GDS and
SPEF are those of ``scripts/undated.py checksum``, and the parasitics file is
78,910,931 bytes with its date. The abstract is byte-identical to those of
releases 1.0 to 2.1.

CI
--

``.ci/run`` on a clean clone of commit f3dcfac with an empty ``HOME`` passed
``check: 5 passed, 0 failed`` in 543 s, with the release build running beside
it.
