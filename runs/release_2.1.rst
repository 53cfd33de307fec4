Release 2.1
===========

Release 2.1 of ``isolation_unit`` is commit 86856c5: release 2.0 (the
flow of commit 05e8811, whose stages no later commit changes) with the
zero-energy rule made as a metal-only ECO from its spare cells
(``mk/eco.mk``, ``eco/``), and the views that the ECO build wrote into
``eco/views/``. The build is run r16 (``runs/r16_eco_spares.rst``).

The release build was the clean clone that had built release 2.0 for this
record from an empty build folder (``make views THREADS=8`` at commit
4ec8fc2, whose stage files are those of 1138cd6). Brought forward to commit
1df9970, ``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 8"`` gave SIGNOFF
PASS for 2.0 (32 checks) and passed its project checks (scan shift
simulation, four-state simulation, measurements, view check, spare report,
floorplan check). Its 2.1 part was stopped there, because the patched copy
lacked ``doc/``, which the view check reads. Brought forward to commit 86856c5, with
that fixed and the record of 2.1 written, ``make signoff-eco
THREADS=8 SIGNOFF_ARGS="--release -j 8"`` built the ECO from the 2.0 database
and signed it off. An earlier ``make signoff-eco`` at commit 1f90387 built the
ECO and its views, which the run at 86856c5 reused by content, and passed
every check but ``record``, since ``runs/signoff.csv`` held no figures of
2.1 yet.

Sign-off
--------

``signoff run signoff/isolation_unit_eco.toml --release`` (signoff 1.6d) on the
release build, with ``signoff/pending`` empty::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  macros       7 of 7 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  parasitics   3 of 3 items passed, 112 s
    PASS  electrical   13 of 13 items passed, 117 s
    PASS  slack        36 of 36 items passed, 120 s
    PASS  bench        16 of 16 items passed, 123 s
    PASS  crossings    6 of 6 items passed, 127 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  corners      11 of 11 items passed, 130 s
    PASS  frozen       18 of 18 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 264 s
    PASS  constrained  19 of 19 items passed, 264 s
    PASS  clocks       16 of 16 items passed, 264 s
    PASS  exceptions   3 of 3 items passed, 264 s
    PASS  sdc          21 of 21 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  routing      6 of 6 items passed, 324 s
    PASS  power        4 of 4 items passed, 384 s
    PASS  gatesim      24 of 24 items passed, 424 s
    PASS  ir           2 of 2 items passed, 491 s
    PASS  drc          3 of 3 items passed, 514 s
    PASS  rtl          6 of 6 items passed, 523 s
    PASS  mutants      2 of 2 items passed, 560 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       3 of 3 items passed, 230 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS isolation_unit_eco: 32 passed; not applicable: antenna, levels

The record ``runs/signoff.csv`` was renewed before by ``--record`` on the
working build of run r16 (SIGNOFF PASS, 31 checks, ``faults`` 3 of 3; the figures of 2.0 were renewed the same way and did not change). The project's checks of ``make
signoff-eco`` then ran in the patched copy with the mapping
``eco/energy_zero_spares.tsv``::

    scan-sim: PASS, 9 chains, 7541 flops, 526 spare cells set aside, 18 in use by eco/energy_zero_spares.tsv
    four-state-sim: PASS build/isolation_unit/6_final.v, 1124 clk and 36 ring_clk samples after reset, 0 with X
    spare report: PASS, 544 spares (18 in use by eco/energy_zero_spares.tsv) and 34 tie cells in 34 clusters, 0 failures (build/isolation_unit/6_final.odb)
    floorplan check: every item passed in build/isolation_unit/6_final.odb
    view check: every item passed in eco/views
    make signoff-eco: every check passed

The layout measurements (``make measure-routed``) passed too, with the
figures of the README's table.

On the working build, ``make spare-faults-eco`` and ``make
verify-spare-faults-eco`` in the copy caught every planted fault.
``make verify-faults`` there caught every planted fault but ``measure_clock``,
which needs the global-placement database that only the 2.0 build holds, and
it skips the two planted faults of the flow's setup check, which takes the
used spare flop as unclocked; both are caught on the 2.0 build.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256, first 16 digits
   * - layout, date left out
     - ``build/eco/build/isolation_unit/6_final.gds``
     - 68,948,738
     - b04f887b76ef29b8
   * - parasitics, SS and FF, date left out
     - ``build/eco/build/isolation_unit/views/isolation_unit.spef``
     - 79,936,619
     - 27654c4a9fdf0d26
   * - netlist
     - ``build/eco/build/isolation_unit/views/isolation_unit.v``
     - 6,453,999
     - d9785d5194d06a78
   * - abstract, the same file as 2.0's
     - ``eco/views/isolation_unit.lef``
     - 45,654
     - 52a2652368c99b4a
   * - timing, SS, with derates
     - ``eco/views/isolation_unit_ss.lib``
     - 200,001
     - 604a366b70fa52f3
   * - timing, FF, with derates
     - ``eco/views/isolation_unit_ff.lib``
     - 199,876
     - dfbf8162329d8c09
   * - constraints, func, SS
     - ``eco/views/isolation_unit_func_ss.sdc``
     - 68,722
     - 0d157ab24800959f
   * - constraints, func, FF
     - ``eco/views/isolation_unit_func_ff.sdc``
     - 68,715
     - a8c8809a7bb91228
   * - constraints, shift, SS
     - ``eco/views/isolation_unit_shift_ss.sdc``
     - 68,985
     - d912eff9acccae60
   * - constraints, shift, FF
     - ``eco/views/isolation_unit_shift_ff.sdc``
     - 68,978
     - 5374aa634a8cc92b

The constraints name the finish key ``04755246f579``. The checksums of GDS and
SPEF are those of ``scripts/undated.py checksum``, and the working build's
files equal the release build's.

CI
--

``.ci/run`` on a clean clone of commit 86856c5 with an empty ``HOME`` passed
``check: 7 passed, 0 failed`` in 712 s, with the release build's sign-off of
2.1 and a DRC draw running beside it.
