Specification of the isolation unit
===================================

The isolation unit (``isolation_unit``) is one flat hard macro of the endcap
calorimeter trigger, built on ASAP7 for a core clock of 1.122 GHz. The trigger
processor carries six of them, one per phi wedge. In every 504-cycle frame the
unit takes one event of 1,536 trigger cells (eight layer groups by 12 rings by
16 phi columns) on two cell streams, and up to ``2 * ENGINES`` seeds from the
clustering block.

While an event arrives, its cells are written into eight SRAMs, one per layer
group, and two median units write the density of every layer group and ring
into a density table. In the next frame, the processing frame, ``ENGINES``
isolation engines each sum the energy above density in an annulus around one
seed. A result stage tests each sum against an absolute and a relative
threshold and sends one 64-bit result per seed. A register ring on its own
clock carries the radii and thresholds.

The ports, the result word and the behaviour seen at the ports are fixed by
*Interface of the isolation unit*, called the interface document below. This
document gives the structure, schedule, clocking and physical plan behind it.
``ENGINES`` is 6, chosen at the first synthesis to bring the placed block
nearest 50,000 cells (see Core size). The schedule holds for 6 to 8 engines.
The unit estimates below were made for 8 engines.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 56 16

   * - unit
     - count
     - contents
     - estimate, all instances (cells)
   * - ``cell_input``
     - 2
     - stream registers, beat counter, SRAM write port of the beat's layer
       group, stream checks, feed to its median unit
     - 1,500
   * - ``median_unit``
     - 2
     - limits each energy to 10 bits, ranks the ring's 16 values as its four
       beats arrive, writes rank 7 into the shadow table exactly 16 cycles after
       the ring's last beat
     - 7,000
   * - ``density_table``
     - 1
     - 96 shadow and 96 active 10-bit entries with a clock gate each, two
       write ports, ``ENGINES`` read ports of 96 to 1
     - 9,500
   * - ``seed_buffer``
     - 1
     - two banks of ``2 * ENGINES`` entries by event parity, seed count and
       overflow flag per bank
     - 2,300
   * - ``frame_control``
     - 1
     - frame counter locked to the first beat after reset, event parity,
       round and step counters, event number and stream error per event
     - 300
   * - ``layer_crossbar``
     - 1
     - read address of the served engine onto each SRAM, output registers
       beside the macros, 512-bit spine, word select per engine
     - 3,500
   * - ``isolation_engine``
     - 8
     - density subtraction and clamp on four cells, annulus mask, adder tree,
       20-bit saturating accumulator
     - 12,000
   * - ``result_stage``
     - 1
     - sum copies, absolute and relative tests, result word, one result per
       cycle
     - 2,000
   * - ``config_ring``, ``config_sync``
     - 1 each
     - ring shift register and holding register on ``ring_clk``, pending copy
       and configuration in use on ``clk``
     - 700
   * - wrappers
     -
     - ``sram_128x64_2p``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     -

The logic comes to about 39,000 cells and 7,000 flip-flops. Hold buffers on
the SRAM inputs, the clock tree and repair bring the placed count to about
50,000.

A median unit ranks a value by counting the values of its ring that are
smaller, or equal with a lower phi, so the ranks are exactly 0 to 15 and rank
7 is the lower median. This is the rule of the interface document (Isolation
sum) for repeated energies.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 30 32

   * - memory
     - built from
     - organisation
     - access
   * - cell SRAM, one per layer group
     - ``fakeregfile_128x64`` behind ``sram_128x64_2p``
     - 128 words of 64 bits (four cells), address bit 6 event parity, bits
       5:2 ring, bits 1:0 word, 96 words used
     - one write per beat into the half of the event's parity, one read per
       cycle for the engine it serves from the other half
   * - density table
     - flip-flops, clock gates and multiplexers
     - 96 shadow and 96 active entries of 10 bits, by layer group and ring
     - shadow written by the front (groups 0 to 3) and back (4 to 7) median
       units, active loaded from shadow at the end of frame cycle 17, read by
       each engine
   * - seed store
     - flip-flops
     - two banks of ``2 * ENGINES`` entries of 29 bits (seed bits 27:0 and the
       seed error)
     - written in arrival order into the bank of the event's parity, engine
       ``e`` of round ``q`` reads entry ``q * ENGINES + e``
   * - configuration
     - flip-flops
     - ring 60 bits, holding register 60 bits and valid bit (``ring_clk``),
       pending copy and configuration in use, 60 bits and a valid bit each
       (``clk``)
     - see Clocks

In the wrapper each SRAM clock pin has its own clock gate on ``clk``, which
passes only the edges of a read (``rclk``) or a write (``wclk``) (see Clock
gating). The macro registers its read address and enable itself. Reads of the
event of frame N and writes of the event of frame N+1 go to different halves,
and the half that event N+2 writes is first written at frame N+2 cycle 0,
after the last read of event N in cycle 355 of frame N+1.

The median units write the shadow entries of the density table. At the end of
frame cycle 17 (the table load) every active entry is loaded from its shadow
entry, and the read ports read the active entries. Every read port closes at
the full clock with no multicycle path or other exception. An entry that an
event does not write keeps the value of the event before. Only an event with a
stream error leaves entries unwritten, and its sums are not specified.

Each shadow entry and each active entry has a clock gate, and the two gates of
an entry are clocked from one leaf net (see Clock gating). The copy from shadow
to active is 960 flip-flop to flip-flop paths with no logic. In release 2.0 the
shadow and active entries sat on leaf buffers of two different gates' trees, so
at FF with 5% OCV and 8 ps of hold uncertainty each copy path needed hold
delay. Of the 1,303 hold buffers of run r15, 524 end on the active copy.

Two banks exchanged at the table load would have no copy at all. In run r17
they synthesized to 2,023.8 um2 for the table, with 960 bank selects and 192
gates, against 1,898.9 um2 in release 2.0. That raised the starting
utilization on the unchanged die to 51.3%, more than one point over the
specified 50% (see Floorplan), while the copy with a gate per entry
synthesized to 1,752.9 um2. Two banks were therefore dropped.

Engine schedule
---------------

An engine works on one seed for a round of 168 steps, and all engines step
together. At step ``s`` (0 to 167) engine ``e`` with a seed at ring ``r`` and
phi ``p`` reads layer group ``(e + s) mod 8``, ring ``r + s / 24 - 3`` and word
``w0 + (s / 8) mod 3``, where ``w0 = (p - 3) / 4`` is the word that holds
column ``p - 3``. Each SRAM therefore serves at most one engine in every cycle,
and each engine visits every layer group, ring offset and word of its window
exactly once. A step whose ring lies outside 0 to 11 or whose word is above 3
(seeds at phi 11 and 12) disables the read and adds nothing. Within a word,
each cell outside columns ``p - 3`` to ``p + 3`` or outside the annulus of the
step's layer group is masked.

Round 0 takes seeds 0 to ``ENGINES - 1`` of the event and round 1 the rest.
Step ``s`` of round ``q`` is step ``168 q + s`` of the frame, so an event takes
336 steps. An engine whose seed has a seed error masks every step and enables
no read, so its sum is 0.

Pipeline
~~~~~~~~

Cycles here and under Frame schedule and latency are frame cycles as the
interface document (Frames) counts them, so frame cycle 0 ends with the edge
that takes the first beat of an event. The frame counter in ``frame_control``
runs one cycle behind and holds ``c - 1`` in frame cycle ``c`` (503 in frame
cycle 0). The shared step counter is loaded with step ``t`` (0 to 335) at the
edge that ends frame cycle ``17 + t``. Stage ``n`` of step ``t`` is evaluated
in cycle ``17 + t + n`` and its register is loaded at the edge that ends that
cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - stage
     - work
     - register
   * - 1
     - engine address from the step counter and the seed
     - engine address
   * - 2
     - address rotated to the SRAM that serves the engine
     - the macro's own input register
   * - 3
     - SRAM read
     - output register beside the macro
   * - 4
     - word select from the spine, density read for the same layer group and
       ring
     - four energies, density
   * - 5
     - four subtractions with clamp at zero, annulus mask
     - four differences
   * - 6
     - adder tree
     - 18-bit partial sum
   * - 7
     - accumulate, saturating at 2^20 - 1
     - accumulator

No flip-flop stands between the rotation multiplexer and ``raddr_in``. One
added there would be a further stage, and the word select and density read
would have to move one cycle later. The accumulate is the only loop. The first
step of a round adds to zero instead of the accumulator, so the accumulator can
take round 1 while the result stage copies round 0.

The result stage copies the engine sums after the last accumulate of a round
and sends them one per cycle in engine order. For each result, the product
``R * Ec`` is formed in two stages from the seed while the sum is selected, and
a third stage makes the absolute and relative tests and builds the result word
in the output register. Result ``k`` of round ``q`` is presented in cycle
``195 + 168 q + k``, four cycles after the round's last accumulate for ``k`` =
0, as the interface document (Result timing) requires. The output register
holds zero when no result is presented.

From release 1.1 the third stage also clears both pass bits, and with them
``isolated``, in every result of an event with ``stream_error`` (interface
document, Frames). The flag is the OR of the two streams' checks and the event
number check, each latched at the end of the event's frame, so it is stable in
cycles 195 to 368 of the processing frame, while the event's results leave.

From release 2.1 ``relative_pass`` is also cleared when the seed's cluster
energy is 0 (interface document, Pass bits). The zero detect of
``seed_field[3][15:0]`` is registered in ``energy_zero_4``, loaded beside
``seed_field[4]``, so its gates stay off the relative compare path that ends at
the output register. Release 2.1 made the change in the metal layers from
spare cells of 2.0 (integration notes, Release 2.1). From release 3.0 it is
part of the RTL.

Frame schedule and latency
--------------------------

Event N is written to its SRAM half and to the shadow table during frame N. At
frame N+1 cycle 0 the seed bank and the SRAM read half change over. A median
unit writes the density of a ring into the shadow table 16 cycles after it
receives the ring's last beat from the port register, which is 17 cycles after
the frame cycle of that beat, so the table's own boundary is cycle 17. The last
median of event N (last beat at cycle 503) is written at the end of cycle 16 of
the next frame at the latest, and the first median of event N+1 (first ring
complete at cycle 3) at the end of cycle 20 at the earliest. The active table,
a pending configuration and step 0 are loaded at the end of cycle 17. In the
table below a register is loaded at the edge that ends the cycle given, and a
result is presented in the cycle given.

.. list-table::
   :header-rows: 1

   * - item
     - cycle of the processing frame
     - cycles from frame N start
   * - last beat of event N
     -
     - 503 at most
   * - last median written to the shadow table
     - 16 at most
     - 520
   * - active table and configuration loaded
     - 17
     - 521
   * - step counter loaded with step 0
     - 17
     - 521
   * - last accumulate of round 0
     - 191
     - 695
   * - results of round 0
     - 195 to 200
     - 699 to 704
   * - step counter loaded with the last step of round 1
     - 352
     - 856
   * - last accumulate of round 1
     - 359
     - 863
   * - results of round 1
     - 363 to 368
     - 867 to 872
   * - bound
     -
     - 900

The last result leaves 28 cycles inside the bound. With eight engines it
would leave at cycle 874.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period, ``func``
     - period, ``shift``
     - domain
   * - ``clk``
     - 0.891 ns (1.122 GHz, 28 times the bunch clock)
     - 10 ns
     - everything except the ring side
   * - ``ring_clk``
     - 20 ns, asynchronous to ``clk``
     - 10 ns
     - ring shift register, holding register and its valid bit, toggle,
       reload request synchronizer

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks, with 5%
OCV. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. The two
clocks are asynchronous, and every path between them passes a synchronizer.
The insertion delay of ``clk`` at SS must not exceed 350 ps to any flip-flop
or to any of the 16 SRAM clock pins, which are measured behind their clock
gates.

Clock tree
~~~~~~~~~~

``clk`` enters at the south edge and runs north up the middle of the core
through a trunk of ``BUFx16f`` delay buffers to the root of the register tree;
the clock gates have a tree of their own from the same port. The inputs are
timed from the mean clock arrival at the registers with a hold budget of 0
ps, and the SRAMs ask for 50 ps of hold on every write input. The chain from
an input port through its port register and the register that copies it
(``write_data`` of the cell streams, ``store_seed`` of the seed buffer) to the
SRAM write inputs has no logic, so a skew on one link only moves the hold
delay to the next. The flow therefore clocks the whole chain early:

* the 180 port registers of the cell streams, ``seed_valid`` and
  ``seed_data``, and the 156 registers that copy them, hang on a branch of
  their own (``clkbuf_early_*``: leaf buffers of at most 20 flip-flops,
  branch buffers, a hub at the centre of the branch buffers, and a root beside
  the trunk that drives the hub alone, so that its long wire delays every
  branch alike). The flow tries each trunk net with each root cell of
  ``cts(early_root_buffers)`` and keeps the pair whose arrival comes nearest
  to 25 ps before the mean at SS (``cts(early_offset)``). Sign-off holds port
  registers within 44.55 ps of the mean.
* the eight SRAM write gates are tapped from the trunk as well, through
  ``clkbuf_sram_write_*``, at the net nearest to 35 ps before that branch
  (``cts(sram_write_offset)``), so that the write inputs keep their 50 ps of
  hold from the flops' clock-to-output delay.

In run r19 this gives 484 hold buffers (760 in run r17), with the latest
flip-flop at 314.2 ps at SS and the branch's flip-flops 27 to 6 ps before the
mean. The port registers still take about one hold buffer a bit, against two
in run r17: the register from which the ports are
timed lies on the gates' tree, so the whole of both clock paths is derated,
and a branch early enough for none would take the port registers past
sign-off's bound on their skew.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - crossing
     - direction
     - handling
   * - load toggle
     - ``ring_clk`` to ``clk``
     - ``sync_2ff``, then an edge detector that enables the pending copy
   * - holding register and valid bit (61 bits)
     - ``ring_clk`` to ``clk``
     - no synchronizer, qualified by the synchronized toggle, with a
       maximum delay of one ``clk`` period that ignores clock latency
   * - reload request
     - ``clk`` to ``ring_clk``
     - level through ``sync_2ff``, each change answered
   * - ``rst_n``, ``ring_rst_n``
     - pin to own clock
     - ``reset_sync``, two flip-flops
   * - ``ring_rst_n``
     - pin to ``clk``
     - ``sync_2ff`` (``u_ring_state_sync``), blocks the copy while low

The holding register changes only at a ``ring_clk`` edge that also changes the
toggle. The core takes the copy at the third ``clk`` edge after that edge at
the earliest, more than two ``clk`` periods later, so data that settles within
one ``clk`` period is captured whole. That is the reason for the maximum delay
on the 61 data bits.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

``ring_load`` copies the shift register into the holding register, sets its
valid bit and flips the load toggle. On each change of the synchronized toggle
the core copies the holding register and its valid bit. A copy whose valid bit
is clear is discarded, and so is every copy while ``ring_rst_n``, synchronized
to ``clk``, is low. Until the ring side has taken its own reset, its registers
hold power-up values that can flip the toggle with the valid bit set, and the
pin is the only signal that is defined from power-up. A valid copy becomes the pending copy, replacing any
earlier one, and is applied at the next table load, at the end of frame cycle
17, which also sets the valid bit of the configuration in use. With the two
synchronizer stages and the edge detector, the copy is pending five ``clk``
edges after the ``ring_clk`` edge at the latest. The table load applies a copy
that is pending one edge before it, so the copy is applied at the latest at the
end of the first frame cycle 17 that ends 6 or more ``clk`` cycles after the
``ring_clk`` edge, inside the 9 cycles that the interface document (Register
ring) allows.

The core reset clears the reload request, and the request is raised again 24
cycles after the reset ends. With the reset's own three cycles the request is
low for longer than a ``ring_clk`` period, so the ring side sees the change
even when two core resets come close together. The ring side answers every
change of the synchronized request by flipping the load toggle if its holding
register is valid, so the copy comes back through the same crossing. A load
and a request in the same ``ring_clk`` cycle give one toggle. The copy is
pending at most 24 cycles, four ``ring_clk`` periods and five ``clk`` cycles
after the reset ends, 119 ``clk`` cycles at the nominal clocks.

Modes and resets
----------------

The unit has two modes. In ``func`` the clocks run as above and ``scan_en`` is
0. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1. In ``shift``
every port has half of the 10 ns period as input and output delay, because the
ring's 10 ns budget would leave nothing of the shift clock. In ``func`` the
ring ports have 10 ns both ways on ``ring_clk``.

The kit has no scan flip-flop with an asynchronous reset. Both resets are
therefore synchronized by ``reset_sync`` in their own domain, and control and
state flip-flops (counters, pointers, valid bits, accumulators, the result
valid) have a synchronous reset. The density table, spine, seed store and
datapath registers have none.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - state
     - core reset alone
     - ring reset alone
   * - frame counter and frame lock
     - cleared, waits for a first beat
     - unchanged
   * - ``seed_ready``
     - low
     - unchanged
   * - seed counts, overflow and stream error flags
     - cleared
     - unchanged
   * - engine accumulators, result stage, ``result_valid``
     - cleared, low
     - unchanged
   * - first-event suppression
     - set for the event of the first frame
     - unchanged
   * - pending copy and configuration in use
     - cleared, with their valid bits
     - unchanged
   * - reload request
     - low, raised 24 cycles after the reset ends
     - answered only if the holding register is valid
   * - ring shift register, holding register and valid bit
     - unchanged
     - cleared
   * - load toggle
     - unchanged
     - cleared
   * - SRAMs, density table, seed store, datapath
     - not reset
     - not reset

While the core is in reset, both cell streams are ignored and ``seed_ready``
is low, so no core port takes a transfer. While the ring side is in reset,
``ring_shift`` and ``ring_load`` are ignored. A ring reset can change the load
toggle, and the core then takes a copy whose valid bit is clear and discards
it, so the configuration in use stays. The port-level timing of each reset is
in the interface document (Resets).

Clock gating
------------

Every gate is a ``clock_gate`` in SLVT whose test enable is ``scan_en``. The
gates are ``ICGx1``, except the SRAM gates and the density table's entry
gates, which are ``ICGx4`` (parameter ``DRIVE`` of 4). A table gate drives its
ten flip-flops with no buffer, and an ``ICGx1`` across the entry's spread of up
to 57 um clocked one of them at 561 ps at SS (run r17). The gates of registers with a synchronous reset also pass the
clock while their domain is in reset, so that the reset reaches them.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enabled
   * - two per SRAM (``u_read_gate``, ``u_write_gate``)
     - the macro's read port on ``rclk`` or write port on ``wclk``
     - when ``ren_in`` or ``wen_in`` of the macro is asserted
   * - one per SRAM output register (``u_output_gate``)
     - the 64-bit output register beside the macro
     - in the cycle after a read of the macro
   * - one per engine
     - pipeline stages 1 to 7 of the engine
     - in the cycle of each round's load, one before step 0, and from there
       to the last accumulate of a round in which the engine holds a seed
   * - one per density table shadow entry (``u_shadow_gate``, 96)
     - the entry's 10 flip-flops
     - in the cycle of a median write to the entry
   * - one per density table active entry (``u_active_gate``, 96)
     - the entry's 10 flip-flops
     - at the table load, in frame cycle 17
   * - one per seed bank
     - the bank's entries
     - when a seed is written into the bank
   * - result stage
     - sum copies and result pipeline
     - from the last accumulate of a round to its last result
   * - holding register (``ring_clk``)
     - holding register and valid bit
     - ``ring_load``

Each SRAM gate is enabled by the macro's own ``ren_in`` or ``wen_in`` for that
edge. The macro still sees a clock edge at every read and write, and the ports
of the unit and the read and write timing at the SRAM pins do not change.
Because ``wen_in`` comes from a register of the cell input and ``ren_in`` from
a select of registers in the crossbar, the setup check at each gate's enable
closes at the full clock. The kit's view of the SRAM charges 1.345 pJ on each
edge of both clock pins, 48.3 mW for the 16 ungated pins of release 2.0 (run
r15). In the workload a macro is written in 48 cycles of each 504 and read in
about 197, all between frame cycles 19 and 354 (``make frame-activity``, which
counts by the frame counter, one cycle behind), so most of that power is
saved.

Each SRAM gate is the leaf driver of a 25 fF clock pin (see Floorplan). At SS
an ``ICGx1`` would take about 110 ps into that load, which would put the SRAM
pins over the insertion delay limit and the clock slew limit. An ``ICGx4``
takes about 41 ps.

The macro's output changes only after a read, so the output register beside
it is clocked only in the cycle after one. Its gate is enabled by
``read_done``, which holds the macro's read enable of the previous cycle and is
cleared by the core reset.

The density table entries need no enable multiplexer, because each entry has
a gate for its shadow flip-flops and another for its active ones, 192 in all.
Release 2.0 had one gate per layer group for the shadow entries, with an
enable multiplexer on every bit, and one gate for all 960 active flip-flops.

A gate of at most 12 flip-flops (``cts(leaf_gate_fanout)``), in this design a
density table gate, drives them directly. Before the clock tree is built its
flip-flops are taken off it, so the tree builder clocks the gate as a sink of
the register tree, at the level of the flip-flops, and builds no buffers below
it. After the tree the flip-flops return to the gate. The active gate of each
table entry is then moved onto the leaf net of the entry's shadow gate. The
copy from shadow to active thus has a common clock path down to the two gates,
which are the same cell with the same load. The tree builder timed each gate
with the buffers that it had put below it, so every leaf net that carries
table gates gets one ``BUFx4`` in front of them. Without it their flip-flops
were clocked about 50 ps before the others at SS. With it the 1,920 table
flip-flops lie within 3 ps of the mean clock arrival at SS and FF (run r17).

Gating of further registers was weighed on the power budget of release 2.0 (run
r15) and not added. The median units have a valid bit in flight in most cycles
of the workload, because a ring completes about every 11 cycles
(``select_valid`` is high in 9.2% of cycles) and each result then stays 13
cycles in the delay line. An enable made from the OR of their valid bits would
be on nearly always. The table's read port pipelines work in every step of both
rounds, 336 of 504 cycles, so they are idle only a third of the frame. The cell
input registers take a beat in 37% of cycles, but their enable would be the
stream's ``tvalid``, an input port with 445 ps of input delay, and they draw
0.5 mW.

Scan
----

Every flip-flop is a scan flip-flop (``SDFH``), and the chains are inserted
after synthesis. Chains 0 to 7 hold the ``clk`` registers, about 925 each, and
chain 8 holds the ``ring_clk`` registers, 127. The chains are stitched by
location after global placement and stitched again after the clock tree, so
that flip-flops on the same leaf buffer of the tree follow each other and a
shift link rarely spans two leaves. A link between two leaves needs hold delay
when it captures later than it launches, so inside each chain's column the
leaves run from the latest clock arrival to the earliest, in bands of 12 ps
(``cts(scan_arrival_band)``), each band up or down the column. In run r19
85 hold buffers end on scan inputs, against 143 in run r17 with the leaves in
the order of their place. A synchronizer's first stage is always
followed by its second, so no chain ends on it. The kit's scan flip-flop
has an inverting output, so a chain may invert the data that it shifts. The
scan ports are declared in the RTL with ``scan_out`` tied low until insertion
connects them. Clock gates pass the clock whenever ``scan_en`` is 1.

Floorplan
---------

The core is a rectangle of 1.5:1, width to height, at 50% starting
utilization (cells and macros over the core area). The layout follows the data
flow from the cell streams in the west, through the SRAMs in the north and the
engines in the middle, to the results in the east.

The eight SRAMs stand in a row along the north edge as four facing pairs.
Layer groups 0 to 3 (front stream) are the two western pairs and 4 to 7 (back
stream) the two eastern pairs. The macro's signal pins are all on its west
edge on M4, so the left macro of each pair is mirrored about the vertical axis
and both pin edges face a 15 um channel between them. M4 runs horizontally,
so the macros are never rotated by 90 degrees. Each channel holds the write
and output registers of its two SRAMs and the hold buffers on their inputs.
The ring pins pass through the gap between the second and third pair.

The channel also holds the two clock gates of each SRAM. The placement stage
places each gate just outside the halo beside the SRAM's clock pins, the read
gate one row below them and the write gate one row lower, and fixes it there
after legalization. The gates are taken off the clock net before the clock
tree is built. After it, each read gate is joined to the net three buffer levels
above the leaf buffer nearest to it (``cts(sram_gate_levels)``), so that the
gate is the leaf driver of its SRAM pin and, with its own delay, clocks the
pin at the level of the flip-flops. The write gates are tapped from the trunk
ahead of the early branch (Clocks, Clock tree). In run r19 the read pins are
clocked at 281.8 to 285.3 ps at SS and the write pins at 217.4 to 220.4 ps,
against 239.2 to 314.2 ps at the flip-flops. The gates replace the ``BUFx8`` leaf buffers
(``clkbuf_sram_*``) that release 2.0 gave each SRAM.

The 512-bit spine runs west to east in a band under the SRAM row. The
standard cells are arranged by timing-driven global placement inside this
frame of macros, pins and power grid, with no fence or region. As built
(run r13), the engines lie under the middle of the SRAM row with the density
table beside them to the east, the cell input registers and both median units
are in the west with the seed buffer, and the result stage is in the east.

An arrangement with every unit fenced into an area of its own was also built
(run r09): the density table under the middle of the spine and the engines in
a row under it. It routed without overflow, but it needed 15% more wire than
the free placement (454,000 against 397,000 um at global route), its engine
row was 58% full against 53%, and the routes of its ECO stage did not
converge. That arrangement was therefore withdrawn.

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - count
   * - west
     - both cell streams, ``seed_valid``, ``seed_data``, ``seed_ready``
     - 184
   * - east
     - ``result_valid``, ``result_data``
     - 65
   * - north
     - ``ring_in``, ``ring_shift``, ``ring_load``, ``ring_out``,
       ``ring_clk``, ``ring_rst_n``
     - 6
   * - south
     - ``clk`` and ``rst_n`` at the centre, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 21

Pins on the west and east edges use the horizontal layers M4 and M6, and pins
on the north and south edges the vertical layers M5 and M7. Signals are routed
on M2 to M7. M8 and M9 carry only power.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per net
     - use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails along the rows, M1 and M2 stacked
   * - M5
     - vertical
     - 0.12 um
     - 2.16 um
     - straps, and the connection to the SRAMs' M4 supply pins
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - straps
   * - M7
     - vertical
     - 0.288 um
     - 8.1 um
     - straps that join M6 to M8
   * - M8
     - horizontal
     - 1.6 um
     - 16.2 um
     - mesh
   * - M9
     - vertical
     - 1.6 um
     - 16.2 um
     - mesh, and the block's supply pins

The M9 straps run the full height of the core and are the pins by which the
parent grid feeds the block. The SRAMs draw most of the power (73 of 87 mW in
the workload at TT with 3 mW added to each), so M5 runs at 2.16 um, which puts
three or four VDD straps over every macro. At 5.4 um a single strap crossed
each one and the static drop at an SRAM was 3.9% on VDD and 4.5% on VSS.

Sizes and margins
-----------------

Core size
~~~~~~~~~

The plan estimates 50,000 placed cells in 6,400 um2. The eight SRAMs are each
8.36 by 33.6 um, 2,247 um2 together. At 50% utilization the core area is
(6,400 + 2,247) / 0.5 = 17,294 um2, which at 1.5:1 gives a core of 161.1 by
107.4 um.

The SRAM row takes four pairs of 2 x 8.36 + 15 = 31.7 um, 126.9 um in all,
which leaves 34 um of the width for the gaps between pairs and the ends of the
row. Vertically, the SRAM row with its 2 um halo takes 35.6 um, which leaves about
70 um of the height for the spine band and the logic under it.

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - measured
   * - placed cells
     - 50,000
     - 47,381 after routing, taps and fill aside
   * - cell area
     - 6,400 um2
     - 5,638 um2 after synthesis, 6,435 um2 after routing
   * - SRAM area
     - 2,247 um2
     - 2,247 um2
   * - core
     - 161.1 by 107.4 um
     - 153.8 by 101.5 um (15,613 um2)
   * - die
     -
     - 158.1 by 105.8 um (16,735 um2), with a 2.16 um margin
   * - utilization
     - 50%
     - 50.5% at the floorplan, 56.3% after routing

The measured figures are from run r13 of the run table, with six engines.
The core is sized by the flow from the synthesized cell area and the SRAM area,
(5,638 + 2,247) / 0.505 = 15,613 um2 at 1.515:1, rounded to whole 2.16 um
steps so that the SRAM pins stay on their M4 tracks. Since RTL freeze the die
area is a goal of the limits, at most 16,900 um2: the frozen design's
synthesized cells and SRAMs at 50% and 1.5:1, with the 2.16 um margin.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4e16ad4, whose last change (R15 of the design
review) came from the gate-level simulation of the synthesized netlist. A
later change to ``rtl/`` must name, in its commit, the report, review finding
or failing test that calls for it.

IR drop
~~~~~~~

The limit is 3% per rail, 18.9 mV at 0.63 V. The logic power is estimated as
about 7 mW in flip-flop clock pins, 2 mW in the clock tree, 7 mW in logic at
an activity of 0.1 and 2 mW of leakage, rounded up to 20 mW. The SRAMs add 8 x 3 mW. The
total of 44 mW is 70 mA at 0.63 V. The SRAM figure and the total are
estimates, because the macro model has typical data only. Wire resistance per
length is the kit's (M1 70, M2 46, M5 19, M6 12 ohm/um at minimum width). The
kit gives none for M8 and M9, so their sheet resistance is taken as M7's, 0.4
ohm per square, which is high for the thicker layers.

Logic current is taken at twice its average density, 4.2 uA/um2, for the
engine row. Each SRAM draws 4.8 mA through its M4 supply pins.

.. list-table::
   :header-rows: 1

   * - segment
     - logic (mV)
     - SRAM (mV)
   * - M1 and M2 rails between M5 straps
     - 0.2
     -
   * - via stack M2 to M5, or M4 pins to M5
     - 0.6
     - 0.3
   * - M5 straps between M6 straps
     - 0.3
     - 0.5
   * - vias M5 to M6
     - 0.7
     - 1.2
   * - via stacks M6 to M8
     - 0.8
     - 1.6
   * - M8 straps to the M9 straps
     - 0.1
     - 0.7
   * - vias M8 to M9
     - 0.1
     - 0.3
   * - total
     - 2.9
     - 4.6

Where SRAM and logic current share the M8 and M9 mesh, the drop comes to about
6 mV, 1% of the supply. The estimate is about a third of the limit, which
leaves room for local hot spots and for the assumed M8 and M9 resistance. Because dynamic current scales with the supply, the drop as a
share of the supply is about the same at 0.7 V. The measured figure comes
from the routed database at the workload's activity.

Measured by sign-off in run r13, the SRAMs draw far more than estimated,
because their Liberty view carries internal power of its own to which the
3 mW each is added: 73.4 of the 87.4 mW of the workload at TT. At TT and
0.7 V the drop is 1.61% (11.3 mV) on VDD and 1.84% (12.9 mV) on VSS, worst at
the pins of an SRAM, with M5 straps at 2.16 um (3.9% and 4.5% with them at
5.4 um, run r06).
