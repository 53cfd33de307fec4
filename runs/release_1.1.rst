Release 1.1
===========

Release 1.1 of ``isolation_unit`` is commit 6f92a0e, and later commits on main
change only documents and run records. It is release
1.0 (commit 1739610, run r13) with one change of function made as an ECO on
its routed database (run r14, ``runs/r14_eco.rst``). When ``stream_error`` is
set, ``absolute_pass``, ``relative_pass`` and ``isolated`` are 0. The RTL,
flow, finish and view scripts of release 1.0 and their settings are unchanged.

The release build was a clean clone with an empty build folder, which ran
``make views THREADS=8`` at commit 0b7febf and then ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, reusing the stages of release 1.0 by content. That
run was started at commit d0f87b1, and the clone was brought forward while
release 1.0 was signed off. The ECO stages ran on the files of fddd331, which
differ from the release commit only in documents and in the record file, and
the record file came in before the ECO's sign-off. It rebuilt the database of release 1.0, signed it off, built
the ECO in ``build/eco/`` and signed that off. The ECO configuration's record
was written by ``signoff run signoff/isolation_unit_eco.toml --record`` on a
working build of the same ECO, whose GDS, SPEF and netlist are byte for byte
those of the release build. That first run failed only ``frozen``, on an
exception for fill cells that matched no change (sign-off does not count fill
as placement), so the exception was removed. A second ``--record`` run on the
working build then gave SIGNOFF PASS (31 checks; antenna, levels and record
not applicable) and left the record file unchanged.

Start database
--------------

The rebuilt netlist of release 1.0 has the checksum of the release 1.0 record
(46789300a5c80374), and so do its LEF, Liberty and SDC files. Its GDS and
SPEF carry the date they were written (the GDS library and structure records,
the SPEF ``*DATE`` line), so their plain checksums cannot repeat.
``scripts/undated.py checksum`` gives the checksum of their content with the
dates cleared, which is the same for the release 1.0 build of run r13 and for
this rebuild:

.. list-table::
   :header-rows: 1

   * - file of release 1.0
     - bytes
     - SHA-256 without dates, first 16 digits
   * - ``build/isolation_unit/6_final.gds``
     - 68,515,562
     - 5eb597da2b8bd8d6
   * - ``build/isolation_unit/views/isolation_unit.spef``
     - 79,659,775 as written in run r13
     - 71eeb184ca5059d9

Sign-off
--------

In the release build, ``signoff run signoff/isolation_unit.toml --release``
gave SIGNOFF PASS for release 1.0 (31 checks passed; frozen, antenna and
levels not applicable) with ``signoff/pending`` empty, and the project's own
checks passed on its database. ``signoff run signoff/isolation_unit_eco.toml
--release`` (signoff 1.6d) then gave, on the ECO database::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  macros       7 of 7 items passed, 77 s
    PASS  structure    6 of 6 items passed, 81 s
    PASS  coverage     3 of 3 items passed, 111 s
    PASS  bench        15 of 15 items passed, 126 s
    PASS  parasitics   3 of 3 items passed, 142 s
    PASS  electrical   13 of 13 items passed, 144 s
    PASS  slack        36 of 36 items passed, 154 s
    PASS  crossings    6 of 6 items passed, 159 s
    PASS  corners      11 of 11 items passed, 165 s
    PASS  design       14 of 14 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 223 s
    PASS  mutants      2 of 2 items passed, 283 s
    PASS  frozen       4 of 4 items passed, 285 s
    PASS  gatesim      22 of 22 items passed, 295 s
    PASS  constrained  19 of 19 items passed, 360 s
    PASS  exceptions   3 of 3 items passed, 360 s
    PASS  clocks       16 of 16 items passed, 360 s
    PASS  sdc          21 of 21 items passed, 361 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  power        4 of 4 items passed, 422 s
    PASS  routing      6 of 6 items passed, 527 s
    PASS  ir           2 of 2 items passed, 579 s
    PASS  drc          3 of 3 items passed, 617 s
    PASS  rtl          6 of 6 items passed, 692 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 428 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS isolation_unit_eco: 32 passed; not applicable: antenna, levels

The ECO configuration includes the same locked limits as release 1.0. Its
``[frozen]`` table starts at the release 1.0 database and keeps placement,
pins, outline and clock tree, with no exception. Its goals add the ECO's
bounds (no cell moved, at most 100 added, at most 958 nets rerouted) and the
margins of release 1.1 (hold at least +4.0 ps, setup at SS at least
+47.5 ps), and its faults add the two mutants of the changed line and a view
without the derates. ``equiv`` compares the final netlist with the
synthesized copy of the patched RTL, and ``rtl`` with that RTL.

The project's own checks then passed on the ECO database, run in the copy
``build/eco`` with its RTL and build folder: the scan shift simulation
(9 chains, 7,540 flops), the four-state simulation of the patched RTL, its
synthesized netlist and the final netlist, the layout measurements, and
``make check-views-eco`` on ``eco/views/``. ``make signoff`` ended with
"every check passed".

Views
-----

The text views are committed in ``eco/views/`` and equal the build's, which
the ECO configuration's ``rebuilt`` check confirms. The ECO writes its GDS and
SPEF without dates (``scripts/undated.py clear``), so their plain checksums
repeat from build to build.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256, first 16 digits
   * - layout
     - ``build/eco/build/isolation_unit/6_final.gds``
     - 68,532,384
     - 9c5192efa6dea75d
   * - parasitics, SS and FF
     - ``build/eco/build/isolation_unit/views/isolation_unit.spef``
     - 79,691,246
     - 556f2d60825a247d
   * - netlist
     - ``build/eco/build/isolation_unit/views/isolation_unit.v``
     - 6,378,774
     - 918e4fa0373b788b
   * - abstract (equal to release 1.0's)
     - ``eco/views/isolation_unit.lef``
     - 45,654
     - 52a2652368c99b4a
   * - timing, SS, with derates
     - ``eco/views/isolation_unit_ss.lib``
     - 200,297
     - b8dc42358907fc0c
   * - timing, FF, with derates
     - ``eco/views/isolation_unit_ff.lib``
     - 199,927
     - 5c43c5dffa324988
   * - constraints, func, SS
     - ``eco/views/isolation_unit_func_ss.sdc``
     - 68,722
     - e18c7d5526583aff
   * - constraints, func, FF
     - ``eco/views/isolation_unit_func_ff.sdc``
     - 68,722
     - 27545bad6bbec5e1
   * - constraints, shift, SS
     - ``eco/views/isolation_unit_shift_ss.sdc``
     - 68,985
     - 60edbfbb0b67a90d
   * - constraints, shift, FF
     - ``eco/views/isolation_unit_shift_ff.sdc``
     - 68,978
     - 443d658d268d3761
   * - limits
     - ``build/eco/build/isolation_unit/views/isolation_unit.limits.toml``
     - 1,518
     - bf82bad7da6d1182

The constraints files differ from those of release 1.0 only in their first
two lines, which name the ECO's finish key and the mean clock arrivals of its
database (``clk`` 196.7349 ps against 196.7399 ps at SS in ``func``).

Build time
----------

On 8 threads, the release 1.0 stages from an empty folder took 83 minutes to
the views. The ECO took 17 minutes (1,004 s), fill and GDS 33 s, its views
4.5 minutes and the derated views 6.6 minutes (207 s at SS, 187 s at FF, and
the table edit). Each sign-off run took 15 to 20 minutes with its faults, and
the project's checks about 15 minutes for each database.
