Release 1.0
===========

Release 1.0 of ``isolation_unit`` is commit 1739610: the flow of commit 6be1c91
and the views that its release build wrote. The build is run r13
(``runs/r13_closure.rst``), made from a clean clone with an empty build folder
by ``make signoff THREADS=8``, on the RTL frozen at commit 4e16ad4.

Sign-off
--------

``signoff run signoff/isolation_unit.toml --release`` (signoff 1.6d) on the
release build, with ``signoff/pending`` empty::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 47 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    6 of 6 items passed, 71 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  macros       7 of 7 items passed, 86 s
    PASS  bench        14 of 14 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  crossings    6 of 6 items passed, 169 s
    PASS  parasitics   3 of 3 items passed, 186 s
    PASS  electrical   13 of 13 items passed, 187 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  corners      11 of 11 items passed, 201 s
    PASS  gatesim      20 of 20 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 290 s
    PASS  lvs          7 of 7 items passed, 370 s
    PASS  power        4 of 4 items passed, 384 s
    PASS  constrained  19 of 19 items passed, 435 s
    PASS  exceptions   3 of 3 items passed, 436 s
    PASS  clocks       16 of 16 items passed, 436 s
    PASS  sdc          21 of 21 items passed, 436 s
    PASS  ir           2 of 2 items passed, 585 s
    PASS  routing      6 of 6 items passed, 655 s
    PASS  drc          3 of 3 items passed, 664 s
    PASS  rtl          6 of 6 items passed, 711 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 426 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS isolation_unit: 31 passed; not applicable: frozen, antenna, levels

The same build passed ``--record`` before, which wrote ``runs/signoff.csv``,
and the project's own checks of ``make signoff``: the scan shift simulation
(9 chains, 7,540 flops), the four-state simulation of the RTL and both
netlists, the layout measurements and the view check.

Targets
-------

The target table of the README holds the release figures. Setup at SS is
+52.5 ps in ``func`` and +714.9 ps in ``shift``, hold is +21.4 ps at SS and
+4.0 ps at FF, the die is 158.1 by 105.8 um (16,735 um2, goal at most 16,900),
and the static drop is 1.61% on VDD and 1.84% on VSS. Figures through the
SRAMs, the power and the drop rest on the kit's typical-only SRAM view and are
estimates.

Views
-----

The text views are committed in ``views/`` and equal the build's, which
sign-off's ``rebuilt`` check confirms. The GDS, SPEF and netlist stay in the
build. The limits are ``signoff/isolation_unit.limits.toml``, of which the
build's views folder holds a copy.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256, first 16 digits
   * - layout
     - ``build/isolation_unit/6_final.gds``
     - 68,515,562
     - ce4451826c9a5741
   * - parasitics, SS and FF
     - ``build/isolation_unit/views/isolation_unit.spef``
     - 79,659,775
     - 6acc9293e7c67e90
   * - netlist
     - ``build/isolation_unit/views/isolation_unit.v``
     - 6,378,222
     - 46789300a5c80374
   * - abstract
     - ``build/isolation_unit/views/isolation_unit.lef``
     - 45,654
     - 52a2652368c99b4a
   * - timing, SS
     - ``build/isolation_unit/views/isolation_unit_ss.lib``
     - 199,734
     - ede73f128be0653b
   * - timing, FF
     - ``build/isolation_unit/views/isolation_unit_ff.lib``
     - 199,486
     - 1bdaacb1f743eb88
   * - constraints, func, SS
     - ``build/isolation_unit/views/isolation_unit_func_ss.sdc``
     - 68,722
     - b6e06d5aabd50861
   * - constraints, func, FF
     - ``build/isolation_unit/views/isolation_unit_func_ff.sdc``
     - 68,722
     - 6e9c278155d4fa06
   * - constraints, shift, SS
     - ``build/isolation_unit/views/isolation_unit_shift_ss.sdc``
     - 68,985
     - 719f10d1b7377419
   * - constraints, shift, FF
     - ``build/isolation_unit/views/isolation_unit_shift_ff.sdc``
     - 68,978
     - cf6ac18251fb3874
   * - limits
     - ``build/isolation_unit/views/isolation_unit.limits.toml``
     - 1,518
     - bf82bad7da6d1182

Rebuild
-------

On 8 threads, with other runs beside it for part of the time, the stages took
16 minutes from synthesis to the clock tree, 43 for routing, 18 for the ECO
stage, 1 for fill and GDS and 5 for the views. Each sign-off run took about
20 minutes, its faults included, and the project's checks about 15. The first ``make signoff`` was
given ``--release --record`` together, which sign-off refuses, so the record
and the release were run on their own on the same build.

The build folder was empty when the build began, at commit 22d53c2. It was
stopped and started again at commit 0c43ecf (the fanout bound and slew margins,
after run r12 had shown the cost of the bound of 40) and at 6be1c91 (the ECO
stage's hold margin), and each start reused only the stages whose inputs had
the same content: synthesis to scan insertion the first time, everything up to
detailed routing the second.
