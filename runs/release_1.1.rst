Release 1.1
===========

Release 1.1 of ``isolation_unit`` is commit RELEASE_1_1_COMMIT. It is release
1.0 (commit 1739610, run r13) with one change of function made as an ECO on
its routed database (run r14, ``runs/r14_eco.rst``). When ``stream_error`` is
set, ``absolute_pass``, ``relative_pass`` and ``isolated`` are 0. The RTL,
flow, finish and view scripts of release 1.0 and their settings are unchanged.

The release build was a clean clone with an empty build folder, which ran
``make views THREADS=8`` at commit 0b7febf and then ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` at the release commit, reusing the stages of release
1.0 by content. It rebuilt the database of release 1.0, signed it off, built
the ECO in ``build/eco/`` and signed that off. The ECO configuration's record
had been written before by ``signoff run signoff/isolation_unit_eco.toml
--record`` on a working build of the same ECO, whose GDS, SPEF and netlist
are byte for byte those of the release build.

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

SIGNOFF_SUMMARY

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
4.5 minutes and the derated views about 8 minutes.
