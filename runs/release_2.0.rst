Release 2.0
===========

Release 2.0 of ``isolation_unit`` is commit RELEASE_COMMIT: the flow of commit
05e8811, whose stages the later commits leave as they are, and the views that
its build wrote, committed at 902c19b. The build is run r15
(``runs/r15_spares.rst``). The release build was a clean clone with an empty
build folder (``/work/s6rel``), which ran ``make views THREADS=8`` at 05e8811
and then, brought forward to RELEASE_COMMIT, ``make signoff THREADS=8
SIGNOFF_ARGS=--release``. Its netlist, views, GDS and SPEF equal those of the
working build of run r15 byte for byte, the GDS and SPEF with their dates left
out.

Sign-off
--------

``signoff run signoff/isolation_unit.toml --release`` (signoff 1.6d) on the
release build, with ``signoff/pending`` empty::

RELEASE_SIGNOFF

The record ``runs/signoff.csv`` was renewed before by ``--record`` on the
working build of run r15 (RECORD_VERDICT). The project's own checks of ``make
signoff`` passed on the release build: RELEASE_CHECKS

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
