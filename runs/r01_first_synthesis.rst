Run r01: first synthesis and the engine count
=============================================

The first full-size synthesis with ``ENGINES = 8`` (commit f640fc0, flow
``make synth``) gave 55,739 cells and 6,663 um2 of standard cells. Global
placement and placement of that netlist (``make place``) left 58,954 instances
before the clock tree, taps included, so the finished block would have come to
about 62,000 cells. With ``ENGINES = 6`` the same flow gives 46,270 cells, which
places at about 50,000 once the tree and hold repair are in. The engine count
is therefore 6, and seeds per event are 12.

.. list-table:: cells by unit after synthesis (``reports/synth_units.txt``)
   :header-rows: 1

   * - unit
     - plan estimate (8 engines)
     - ``ENGINES = 8``
     - ``ENGINES = 6``
   * - ``isolation_engine``, all
     - 12,000
     - 17,910
     - 13,363
   * - ``density_table``
     - 9,500
     - 19,829
     - 16,208
   * - ``median_unit`` x2
     - 7,000
     - 6,865
     - 6,847
   * - ``seed_buffer``
     - 2,300
     - 5,532
     - 4,205
   * - ``layer_crossbar``
     - 3,500
     - 1,514
     - 1,404
   * - ``result_stage``
     - 2,000
     - 2,173
     - 2,323
   * - ``cell_input`` x2
     - 1,500
     - 807
     - 804
   * - ``config_ring``, ``config_sync``
     - 700
     - 771
     - 771
   * - ``frame_control`` and the rest
     - 300
     - 322
     - 329
   * - total
     - 39,000 (logic)
     - 55,739
     - 46,270

The plan's estimates were counted in generic gates. A generic Yosys synthesis
of the same RTL gives 38,634 cells with eight engines and 31,823 with six, close
to the plan. Mapping for delay at 891 ps onto the kit's small LVT cells, with
ABC's buffering and sizing, gives 1.44 times as many cells. The density table
is twice its estimate. Its read ports of 96 to 1 are built as a 12:1 ring
select and an 8:1 group select over two registered stages, so its 2,720
flip-flops (2,520 with six ports) hold the stage registers beside the 1,920
table bits. The seed buffer is also over its estimate: 974 flip-flops with
eight engines (775 with six) for two banks of 28-bit seeds with their counts,
and read selects for the engines and the result stage.

Timing at this point, on the ``ENGINES = 8`` placement with the sign-off
``func`` constraints and placement parasitics: worst setup slack +40.6 ps at SS
(``u_cell_input_front`` stream error logic), worst hold +15.1 ps. The flow's own
report showed -129.5 ps only because its constraints timed ``scan_en`` at the
core clock into 8,452 scan-enable pins. ``scan_en`` is held by case analysis in
both sign-off modes and changes only between shift and capture, so the flow now
bounds it by half the shift period.
