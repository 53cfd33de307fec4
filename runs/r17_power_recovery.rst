Run r17: power recovery on a new base layout
============================================

Run r17 builds release 3.0 from the RTL on main: the zero-energy rule of 2.1
in ``rtl/result_stage.sv``, a clock gate on each of the 16 SRAM clock pins,
a shadow gate and an active gate for each of the 96 density table entries in
place of the enable multiplexers, and a gate on each SRAM output register.
The frame, pins, grid and spare clusters are those of release 2.0. The
working build ran the stages one at a time with ``THREADS=8``, the clock tree
stage several times, and sign-off on the final database. The figures below
are those of the last working build, whose flow is that of the release
commit.

Release 2.0 and 3.0 side by side
--------------------------------

.. list-table:: Power at the workload, sign-off ``power`` at TT (``runs/r15_power_budget.txt``, ``runs/r17_power_budget.txt``)
   :header-rows: 1

   * - class
     - 2.0, r15 (mW)
     - 3.0, r17 (mW)
   * - SRAM clock pins
     - 48.305
     - 10.879
   * - SRAM otherwise, 3 mW added to each
     - 24.073
     - 24.084
   * - sequential
     - 5.927
     - 5.619
   * - combinational
     - 4.103
     - 4.117
   * - clock tree and gates
     - 3.915
     - 5.075
   * - hold buffers
     - 0.037
     - 0.042
   * - leakage
     - 1.119
     - 1.117
   * - total
     - 87.480
     - 50.934

.. list-table:: Power by unit, leakage included (mW)
   :header-rows: 1

   * - unit
     - 2.0, r15
     - 3.0, r17
   * - ``layer_group[*]`` (SRAMs and their gates' loads)
     - 73.410
     - 35.993
   * - clock tree
     - 3.948
     - 5.109
   * - ``engine[*]``
     - 2.803
     - 2.857
   * - ``u_median_front``, ``u_median_back``
     - 2.631
     - 2.676
   * - ``u_density_table``
     - 1.242
     - 1.334
   * - ``u_crossbar``
     - 0.992
     - 0.586
   * - cell inputs, seed buffer, result stage, frame control, configuration
     - 0.875
     - 0.899
   * - ports, repair buffers, synchronizers, taps and the rest
     - 1.580
     - 1.480

Each SRAM read clock pin toggles on 35.9% of the clock's edges and each
write clock pin on 9.2%, against 100% in 2.0. The crossbar's output
registers are clocked in 35.9% of cycles, which cuts the crossbar's power by
40%.
The density table draws 0.09 mW more, because its 192 gates toggle their own
clock pins, and the clock tree 1.16 mW more for the 207 added gates.

.. list-table:: Layout, timing and hold buffers (sign-off and ``make measure-routed``)
   :header-rows: 1

   * - figure
     - 2.0, r15
     - 3.0, r17
   * - setup at SS, TT, FF in ``func`` (ps)
     - +62.7, +204.2, +258.2
     - +55.4, +175.7, +229.8
   * - setup at SS, TT, FF in ``shift`` (ps)
     - +694.9, +751.7, +783.3
     - +706.7, +759.0, +788.4
   * - hold at SS, TT, FF, both modes (ps)
     - +24.8, +14.9, +8.1
     - +25.5, +13.0, +5.6
   * - insertion delay at SS, flip-flops (ps)
     - 243 to 280
     - 260 to 336
   * - insertion delay at SS, SRAM clock pins (ps)
     - 287 to 296, behind ``BUFx8`` leaves
     - 292 to 330, behind ``ICGx4`` gates
   * - clock slew at TT, worst pin (ps, limit 60)
     - not recorded
     - 50.5
   * - cell area, taps aside (um2)
     - 6,541
     - 6,341
   * - density table area (um2)
     - 2,103
     - 1,924.5 (2,520 flip-flops, 192 gates, 10,913 other cells)
   * - worst setup of a table read port at SS (ps)
     - +202.1
     - +106.1 (port 4, ``index_ring[0]`` to ``column[1].selected[5]``)
   * - hold buffers on the active copy
     - 524
     - 0
   * - hold buffers on scan inputs
     - 168
     - 143
   * - hold buffers on other functional inputs
     - 596
     - 615
   * - hold buffers on SRAM inputs
     - 15
     - 2
   * - hold buffers in all (bound 600)
     - 1,303
     - 760
   * - static drop, worst rail (limit 3%)
     - 1.83%
     - 1.05%
   * - wire length (um)
     - 304,401
     - 305,443

The table's read ports lose 96 ps against 2.0, because the entries now sit
on gates of their own and their flip-flops are placed around them rather than
in one block. Each port still closes at the full clock with no exception.

Density table
-------------

Two forms answered the copy's hold buffers. A table of two banks, each
entry in each bank with its own gate and the bank bit turned with the load
at frame cycle 16, synthesized to 2,023.8 um2. It put the starting
utilization on the die of 2.0 at 51.3%, outside the floorplan check's 50%
plus or minus one point, and was dropped. The form built keeps the shadow
and active entries (1,752.9 um2 at synthesis). Each entry's shadow and active
gates hang on one leaf net, so the copy between them has a common clock path
down to the two gates. No hold buffer ends on the active copy.

Clock tree
----------

The tree builder puts each clock gate's flip-flops under buffers of their
own. Left as built, the 192 table gates brought the clock buffers from 621 to
1,186 and the cell area 262 um2 over 2.0's. The flow now removes the 704
buffers under the gates of up to 12 flip-flops and hangs the flip-flops on
the gate. The variants below were judged at the tree stage, each on the same
placement:

.. list-table::
   :header-rows: 1

   * - table gates
     - flip-flops at SS (ps)
     - SRAM pins at SS (ps)
     - hold buffers at the tree
   * - on the parent of their leaf buffer
     - 176 to 390
     - not measured
     - not measured
   * - as tree sinks with their flip-flops taken off
     - up to 594
     - not measured
     - not measured
   * - with no buffer in front, ``ICGx1``
     - 256.6 to 318.8, one table flip-flop at 561 behind a gate spread over 57 um
     - 316 to 325
     - 576
   * - ``ICGx4``, SRAM gates two levels above the leaf
     - 253 to 335
     - 311 to 335
     - 646
   * - ``ICGx4``, two ``BUFx4`` in front, SRAM gates three levels up
     - 266.6 to 358.2
     - 305 to 328
     - 643
   * - ``ICGx4``, one ``BUFx4`` in front, SRAM gates three levels up (built)
     - 266.6 to 343.8
     - 305.3 to 328.4
     - 640

With one buffer in front of the gates on each leaf net, the 1,920 table
flip-flops lie within 3 ps of the mean clock arrival at SS and FF. Without it
they came about 50 ps early at SS.

Hold buffers
------------

The tree stage added 640 hold buffers, global route 115 and the ECO stage 5.
Global route's estimate lies within 5.3 ps of the extraction at the 99th
percentile of the FF endpoints below 40 ps (``make hold-gap``), so its margin
of 7 ps stays::

    scene  endpoints      max      p99      p95   median      min
    ff         11644     22.4      5.3      2.9      0.7    -12.0
    ss           327     18.0      7.4      3.6      1.2     -4.4

The final database has 760, against the bound of 600, so ``make
measure-routed`` fails::

    hold buffers ending on      count    area_um2
    active copy inputs (D)          0         0.0
    scan inputs (SI)              143        14.6
    functional inputs             615        62.8
    SRAM inputs                     2         0.2
    total                       760        77.6
    measure: FAIL, 760 hold buffers, limit 600

Traced through buffers to the flops they reach, 347 of them end on the input
port registers: two for each bit of ``beat_data`` of both cell streams (251),
of ``seed_buffer.data`` (64) and of the event numbers (32). The inputs are
timed from the mean clock arrival with a hold budget of 0 ps. The port
registers stand at the west edge, where the register tree's leaves come about
23 ps after the mean at FF, and with the 5% derate on the uncommon clock
paths each bit needs about 43 ps of delay, more than one ``HB4xp67``
gives. The same registers needed two buffers a bit in 2.0.

Five ways to clock the port registers earlier were tried at the tree stage,
with the constraints still read as before (see below). The counts are the
hold buffers traced to the flip-flops that they reach, each buffer shared
among its ends, against 647.5 for the tree as built:

.. list-table::
   :header-rows: 1

   * - change
     - latest flip-flop at SS (ps)
     - hold buffers at the tree
   * - none (the tree as built)
     - 343.8
     - 647.5
   * - port registers hung on the parent of their leaf buffer
     - 354.0
     - 594.5
   * - port registers on a ``BUFx8`` of their own from one level higher
     - 350.7
     - 566.5, of which ``seed_buffer.data`` 32 and ``beat_data`` 245
   * - the same from two levels higher, with the registers that copy them
     - 378.0
     - 812.3
   * - one delay buffer taken from the root of the register tree
     - 336.4
     - 612.8
   * - a trunk buffer and leaf buffers of their own from two levels higher
     - 347.2 and 351.0
     - 674.6 and 680.6

The new buffers drove long wires from nets that were already loaded, so the
registers gained 7 to 14 ps at FF at best. The best change saved about 80 at
the tree, mostly on the seed registers. Tried again with the constraints read
after the parasitics, it added 570 hold buffers at the tree against 640, but
230 at global route against 115, 800 in all against 755, with the latest
flip-flop at 350.7 ps. It was not carried into the build. The data register and its copy ``write_data`` have no
logic between them, and ``write_data`` drives the SRAM write inputs, so a
larger skew given to one register of the chain returns as hold delay on the
next. Smaller clusters (12 flip-flops, 30 um) saved 19 hold buffers at the
tree and added 173 clock buffers, and were not kept either.

The flow read its constraints before it had parasitics at the tree, global
route and ECO stages, and the constraints pick the register nearest the mean
clock arrival as they are read. At the tree stage that pick was 10 ps early
at FF against the one made with the placement's parasitics, so the inputs
were repaired 10 ps beyond what sign-off asks, and the outputs 10 ps short.
The constraints are now read after the parasitics at every stage, as
sign-off and the view scripts read them.

Sign-off
--------

Sign-off on the working build passed every check but two. The fault
``relative_pass_without_stream_error`` no longer applied, because its patch
still had the line of release 2.0, and ``record`` held the figures of 2.0.
The patch was made again on the current line and caught by the bench
(``faults`` 8 of 8), and the record was renewed with ``--record``. The
project's own checks passed except ``make measure-routed``, and ``make
verify-faults`` on the working build ended with ``verify-faults: every check
failed on its bad input``, the hold bound among them (1,460 planted against a
limit of 1,110).

Not checked
-----------

The power over the frame in *Integration notes* (Release 3.0) is estimated
from the frame means and the gate activity of ``make frame-activity``; no
time-based power was computed. Setup of the SRAM gate enables was checked by
sign-off's ``slack`` among all paths, but not reported on its own.
