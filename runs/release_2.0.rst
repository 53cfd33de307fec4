Release 2.0
===========

Release 2.0 of ``isolation_unit`` is commit 1138cd6: the flow of commit
05e8811, whose stages the later commits leave as they are, and the views that
its build wrote, committed at 902c19b. The build is run r15
(``runs/r15_spares.rst``). The release build was a clean clone with an empty
build folder, which ran ``make views THREADS=8`` at 05e8811
and then, brought forward to 1138cd6, ``make signoff THREADS=8
SIGNOFF_ARGS=--release``. Its netlist, views, GDS and SPEF equal those of the
working build of run r15 byte for byte, the GDS and SPEF with their dates left
out.

Sign-off
--------

``signoff run signoff/isolation_unit.toml --release`` (signoff 1.6d) on the
release build, with ``signoff/pending`` empty::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    6 of 6 items passed, 81 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  macros       7 of 7 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  parasitics   3 of 3 items passed, 157 s
    PASS  electrical   13 of 13 items passed, 158 s
    PASS  slack        36 of 36 items passed, 166 s
    PASS  corners      11 of 11 items passed, 172 s
    PASS  frozen       4 of 4 items passed, 177 s
    PASS  crossings    6 of 6 items passed, 197 s
    PASS  bench        15 of 15 items passed, 254 s
    PASS  lvs          7 of 7 items passed, 325 s
    PASS  power        4 of 4 items passed, 399 s
    PASS  constrained  19 of 19 items passed, 469 s
    PASS  exceptions   3 of 3 items passed, 469 s
    PASS  clocks       16 of 16 items passed, 469 s
    PASS  sdc          21 of 21 items passed, 469 s
    PASS  routing      6 of 6 items passed, 549 s
    PASS  gatesim      22 of 22 items passed, 583 s
    PASS  ir           2 of 2 items passed, 636 s
    PASS  drc          3 of 3 items passed, 726 s
    PASS  rtl          6 of 6 items passed, 754 s
    PASS  mutants      2 of 2 items passed, 806 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 370 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS isolation_unit: 32 passed; not applicable: antenna, levels

The record ``runs/signoff.csv`` was renewed before by ``--record`` on the
working build of run r15 (SIGNOFF PASS, 31 checks, ``faults`` 6 of 6). The
project's own checks of ``make signoff`` then passed on the release build,
and the run ended with ``make signoff: every check passed``::

    scan-sim: PASS, 9 chains, 7540 flops, 544 spare cells set aside
    four-state-sim: PASS build/isolation_unit/6_final.v, 1124 clk and 36 ring_clk samples after reset, 0 with X
    view check: every item passed in views
    spare report: PASS, 544 spares and 34 tie cells in 34 clusters, 0 failures (build/isolation_unit/6_final.odb)
    floorplan check: every item passed in build/isolation_unit/6_final.odb

The layout measurements (``make measure-routed``) passed too, with the
figures of the README's table. ``make verify-faults`` ran on the working
build and ended with ``verify-faults: every check failed on its bad input``.

Frame and footprint
-------------------

The floorplan's frame ``floorplan/isolation_unit_frame.def`` (SHA-256
0927dfe27ed7fa11) was written by ``make frame`` from the final database of
release 1.1, and written again from that of release 1.0 it is byte-identical.
Sign-off's ``frozen`` check takes it as its start and finds no change to the
pins, the pin order, the outline or the SRAM places. The abstract
``isolation_unit.lef`` is byte-identical to those of releases 1.0 and 1.1.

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
     - 68,902,250
     - 9ce869c720c60880
   * - parasitics, SS and FF, date left out
     - ``build/isolation_unit/views/isolation_unit.spef``
     - 79,854,459
     - c82e3bc0ee14acb0
   * - netlist
     - ``build/isolation_unit/views/isolation_unit.v``
     - 6,452,982
     - dfc8ba72e509095e
   * - abstract
     - ``views/isolation_unit.lef``
     - 45,654
     - 52a2652368c99b4a
   * - timing, SS, with derates
     - ``views/isolation_unit_ss.lib``
     - 199,991
     - 808affbdf9a0db50
   * - timing, FF, with derates
     - ``views/isolation_unit_ff.lib``
     - 199,866
     - f82d309f54c6426d
   * - constraints, func, SS
     - ``views/isolation_unit_func_ss.sdc``
     - 68,722
     - 77aa568ea2bb41d5
   * - constraints, func, FF
     - ``views/isolation_unit_func_ff.sdc``
     - 68,715
     - fb199edf693caf62
   * - constraints, shift, SS
     - ``views/isolation_unit_shift_ss.sdc``
     - 68,985
     - 4e16e56a85d6a3ce
   * - constraints, shift, FF
     - ``views/isolation_unit_shift_ff.sdc``
     - 68,978
     - 3e3cfe98a01b403c

The constraints name the finish key ``f2675ec33ffd``. The checksums of GDS and
SPEF are those of ``scripts/undated.py checksum``.

CI
--

``.ci/run`` on a clean clone of commit 22c9580 with an empty ``HOME`` passed
``check: 5 passed, 0 failed`` in 829 s, with the release build's views and
derate stages running beside it.
