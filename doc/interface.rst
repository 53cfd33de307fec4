Interface of the isolation unit
===============================

The isolation unit (``isolation_unit``) takes one event of 1,536 calorimeter
trigger cells in every 504-cycle frame, and up to ``2 * ENGINES`` seeds for the
same event. In the next frame it tests each seed for isolation and sends one
64-bit result per seed. ``ENGINES`` is a parameter of the RTL (6, accepted 6 to
8). It is never overridden at integration.

This document gives what is seen at the ports, fully enough to verify the unit
from. Internal structure and timing budgets are in the specification.

Ports
-----

Every port is synchronous to ``clk`` except the register ring's, which are
synchronous to ``ring_clk``, and the two resets, which are asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.122 GHz (0.891 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``cell_front_tvalid``
     - in
     - 1
     - a beat of the front stream (layer groups 0 to 3) is present
   * - ``cell_front_tdata``
     - in
     - 64
     - four cell energies
   * - ``cell_front_tuser``
     - in
     - 9
     - bit 0 marks the event's first beat, bits 8:1 carry the event number
   * - ``cell_front_tlast``
     - in
     - 1
     - marks the event's 192nd beat
   * - ``cell_back_tvalid``, ``cell_back_tdata``, ``cell_back_tuser``, ``cell_back_tlast``
     - in
     - 1, 64, 9, 1
     - the back stream (layer groups 4 to 7), as the front stream
   * - ``seed_valid``
     - in
     - 1
     - a seed is offered
   * - ``seed_data``
     - in
     - 32
     - seed word
   * - ``seed_ready``
     - out
     - 1
     - the unit takes the seed at this edge if ``seed_valid`` is high
   * - ``result_valid``
     - out
     - 1
     - one result word is presented in this cycle
   * - ``result_data``
     - out
     - 64
     - result word, zero in every cycle in which ``result_valid`` is low
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 50 MHz (period at most 22 ns), asynchronous to
       ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - register ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - serial configuration data
   * - ``ring_shift``
     - in
     - 1
     - shift the ring by one bit
   * - ``ring_load``
     - in
     - 1
     - copy the ring into the holding register
   * - ``ring_out``
     - out
     - 1
     - bit 0 of the ring, to the next unit's ``ring_in``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 9
     - scan chain inputs (chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 9
     - scan chain outputs, low until scan insertion connects them

Cell streams
------------

Each stream follows AXI4-Stream without ``tready``: a beat is taken at every
rising edge of ``clk`` at which ``tvalid`` is high. The unit never stalls a
stream.

A beat carries four 16-bit unsigned energies with an LSB of 1/16 GeV, phi
ascending from bit 0.

.. list-table::
   :header-rows: 1

   * - bits of ``tdata``
     - 15:0
     - 31:16
     - 47:32
     - 63:48
   * - phi column
     - 4w
     - 4w + 1
     - 4w + 2
     - 4w + 3

An event is 192 beats on each stream, in layer group, ring, phi order. Beat
``b`` (0 to 191) of a stream holds layer group ``b / 48`` (plus 4 on the back
stream), ring ``(b / 4) mod 12`` and word ``w = b mod 4``. Columns 0 to 2 and
13 to 15 are the overlap from the adjacent wedges. They take part in the
density and in the sums like any other column.

Frames
~~~~~~

A frame is 504 ``clk`` cycles. Both streams present the first beat of an event
(``tuser[0]`` high) in the same cycle, which is frame cycle 0. The remaining
beats may come in any later cycles of the same frame, ``tvalid`` may drop
between beats, and the 192nd beat may come as late as frame cycle 503.

Cycles are counted at the rising edges of ``clk``. Frame cycle 0 ends with the
edge that takes the first beat, and frame cycle ``c`` ends ``c`` edges later.
A beat, seed or result in cycle ``c`` is sampled at the edge that ends it.

After a core reset the unit ignores both streams until the first cycle in which
either stream presents a first beat. That cycle is frame cycle 0 of the first
frame. From then on frames follow each other every 504 cycles, whatever the
streams do, until the next core reset. The event number of a frame is
``cell_front_tuser[8:1]`` of the front stream's first beat. ``tuser[8:1]`` is
ignored on every other beat. If that beat is
missing at frame cycle 0, the back stream's number is used, and if both are
missing the previous event number plus one (modulo 256).

A frame with any of the following is a stream error, which is flagged in every
result of the event (bit 61):

* a stream without a first beat at frame cycle 0;
* a first beat in any other frame cycle (it is taken as an ordinary beat, and
  the frame timing does not change);
* a stream whose count of beats in the frame is not 192 (beats after the 192nd
  are dropped);
* ``tlast`` on any beat other than the 192nd, or missing on the 192nd;
* first beats at frame cycle 0 whose event numbers differ.

From release 1.1, ``absolute_pass``, ``relative_pass`` and ``isolated`` are 0
in every result of an event with a stream error, so that no seed of a broken
event is reported isolated. The sums and ``saturated`` bits of these results
are not specified, except that the sum is 0 where ``seed_error`` or
``no_configuration`` is set. Release 1.0 leaves their pass bits unspecified as
well, except that they are 0 where ``seed_error`` or ``no_configuration`` is
set.

Seeds
-----

The seed stream is a valid/ready handshake. A seed is taken at each rising edge
at which both ``seed_valid`` and ``seed_ready`` are high. ``seed_ready`` is low
only around a core reset, at the edges given under Core reset alone. A seed taken in frame cycle ``c``
belongs to the event of the frame that holds ``c``, so a seed in frame cycle
503 belongs to the ending frame and one in frame cycle 0 to the new one. Seeds
taken before the first frame after a reset are dropped.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
   * - 15:0
     - cluster energy, LSB 1/16 GeV
     - 0 to 65535
   * - 19:16
     - phi column
     - 3 to 12
   * - 23:20
     - ring
     - 0 to 11
   * - 27:24
     - the clustering block's index
     - 0 to 15
   * - 31:28
     - zero
     -

Seeds are numbered 0, 1, 2 and so on in the order in which they are taken in
the frame. The unit tests the first ``2 * ENGINES`` of them. A later seed of
the same frame is taken and dropped, and every result of the event carries
``seed_overflow``. A seed whose phi lies outside 3 to
12, whose ring is above 11, or whose bits 31:28 are not zero is taken and
tested as a seed error: its sum is 0, its pass bits are 0 and bit 62 is set.

Results
-------

Each tested seed gives exactly one result word. The results of the event of
frame N leave during frame N+1 (the processing frame), in seed order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0
     - ``sum``, the isolation sum saturated at 2^20 - 1, LSB 1/16 GeV
   * - 20
     - ``absolute_pass``
   * - 21
     - ``relative_pass``
   * - 22
     - ``isolated``, both pass bits set
   * - 23
     - ``saturated``, ``sum`` equals 2^20 - 1
   * - 27:24
     - the seed's index
   * - 31:28
     - the seed's ring
   * - 35:32
     - the seed's phi
   * - 51:36
     - the seed's cluster energy
   * - 59:52
     - event number
   * - 60
     - ``seed_overflow``, the frame offered more than ``2 * ENGINES`` seeds
   * - 61
     - ``stream_error``, see Frames
   * - 62
     - ``seed_error``, this seed's fields are out of range
   * - 63
     - ``no_configuration``, no valid configuration was in use

Isolation sum
~~~~~~~~~~~~~

For a seed at ring ``r`` and phi ``p``, the sum runs over every layer group
``g`` (0 to 7), every ring ``r + dr`` with ``dr`` from -3 to 3 that lies in 0 to
11, and every column ``c`` from 0 to 15. With ``dphi = c - p`` and
``d2 = dr^2 + dphi^2``, a cell is in the annulus of group ``g`` when

    ``core_g^2 < d2 <= cone_g^2``

and then adds ``max(0, E - D)``, where ``E`` is the cell's 16-bit energy and
``D`` the density of its own layer group and ring. The total is limited to
2^20 - 1. A core radius equal to or above the cone radius gives an empty
annulus and a sum of 0.

The density of a layer group and ring is the lower median of its 16 cells:
each energy is first limited to 1023, and the eighth smallest of the 16 limited
values is the density. Equal values count separately, so nine energies of 3
and seven of 7 give a density of 3.

Pass bits
~~~~~~~~~

With ``A`` the absolute threshold and ``R`` the relative threshold of the
configuration in use (see Register ring), and ``Ec`` the seed's cluster energy:

* ``absolute_pass`` is ``sum <= A``, and is 0 when ``saturated`` is set;
* ``relative_pass`` is ``sum * 256 <= R * Ec``, and from release 2.1 it is 0
  when ``Ec`` is 0;
* both are 0 when ``seed_error`` or ``no_configuration`` is set, and from
  release 1.1 also when ``stream_error`` is set (see Frames);
* ``isolated`` is the AND of the two pass bits.

Equality passes in both tests. Before release 2.1 a seed with ``Ec`` of 0
passed the relative test whenever its sum was 0, so a seed without cluster
energy and with an empty annulus was reported isolated.

Result timing
~~~~~~~~~~~~~

The seeds of an event are tested in two rounds: seeds 0 to ``ENGINES - 1`` in
round 0, the rest in round 1. The result of seed ``k`` of round ``q`` (``k``
counted within the round) is presented in cycle ``195 + 168 q + k`` of the
processing frame. The results of a round therefore leave in consecutive
cycles. With six engines the last result of an event leaves in cycle
``504 + 368 = 872`` after the event's frame cycle 0, inside the bound of 900.

No results are sent for the first event after a core reset, that is the event
whose first beat starts the first frame, because seeds that the clustering
block held back during the reset may have been taken into it.

Register ring
-------------

The register ring is a 60-bit shift register on ``ring_clk`` that carries the
unit's configuration. Units are daisy-chained from ``ring_out`` to ``ring_in``.

.. list-table::
   :header-rows: 1

   * - ``ring_shift``
     - ``ring_load``
     - at the rising edge of ``ring_clk``
   * - 0
     - 0
     - nothing changes
   * - 1
     - 0
     - ``ring[58:0] <= ring[59:1]``, ``ring[59] <= ring_in``
   * - 0
     - 1
     - ``holding <= ring``, holding register marked valid
   * - 1
     - 1
     - both: the holding register takes the ring's value from before the shift

``ring_out`` is ``ring[0]``. After 60 shifts the ring holds the last 60 bits
shifted in, the first of them in bit 0.

.. list-table::
   :header-rows: 1

   * - ring bits
     - field
   * - 4g + 1 : 4g
     - cone radius of layer group ``g`` (0 to 3), for ``g`` from 0 to 7
   * - 4g + 3 : 4g + 2
     - core radius of layer group ``g`` (0 to 3)
   * - 51:32
     - absolute threshold ``A``, LSB 1/16 GeV
   * - 59:52
     - relative threshold ``R``, in 256ths of the cluster energy

Radii are expected to grow with depth. The unit does not check that.

Each load is carried to the core, which takes a copy and applies it at the end
of the next frame cycle 17. The processing of an event uses the configuration
applied in its processing frame. The copy is applied at the end of the first
frame cycle 17 that ends 9 or more ``clk`` cycles after the ``ring_clk`` edge
that takes ``ring_load``. For a frame cycle 17 that ends less than 9 ``clk``
cycles after that edge the order is free, and the copy is applied at its end or
at the end of the next frame cycle 17. Loads in consecutive ``ring_clk`` cycles
are all carried, and the last one wins. A load during traffic changes nothing
until then.

Until the core has applied a valid copy, results carry ``no_configuration``.
The configuration is then all zero, so every annulus is empty and every sum
is 0.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized by two flip-flops in its own domain. A reset must be held low for
at least three cycles of its clock, with the clock running.

Let edge ``A`` be the first rising edge of the clock at which the reset input
is sampled low, and edge ``E`` the first at which it is sampled high again. The
logic is in reset from edge ``A + 2``. Inputs sampled at edges ``A`` and
``A + 1`` may be taken, and whatever they carry is lost with the reset. The
logic leaves reset at edge ``E + 1``. Inputs sampled at that edge are ignored,
and inputs sampled at edge ``E + 2`` and later are taken.

Core reset alone
~~~~~~~~~~~~~~~~

* The frame timing is lost and both streams are ignored until the next first
  beat, as described under Frames.
* Stored seeds, engine sums and pending results are cleared. A result due at
  edge ``A``, ``A + 1`` or ``A + 2`` is still presented, and ``result_valid``
  is low from edge ``A + 3``.
* ``seed_ready`` is sampled low at edges ``A + 2`` to ``E + 2`` and high from
  edge ``E + 3`` on, so the first seed can be taken at edge ``E + 3``.
* The configuration in use and any pending copy are cleared, so results would
  carry ``no_configuration``. When the reset ends the core asks the ring side
  for its holding register again. If the holding register is valid, its copy
  reaches the core within 150 ``clk`` cycles (with ``ring_clk`` at 50 MHz) and
  is applied at the end of the next frame cycle 17. This needs ``ring_clk``
  running from the start of the core reset until the copy has come back. The
  ring side may also answer the start of a core reset with a copy, which the
  reset discards.
* The ring side is not affected.

Ring reset alone
~~~~~~~~~~~~~~~~

* The shift register, the holding register and its valid bit are cleared.
  ``ring_out`` is 0.
* ``ring_shift`` and ``ring_load`` are ignored until edge ``E + 2`` of
  ``ring_clk``.
* The core takes no copy of the holding register while ``ring_rst_n`` is low,
  so the power-up state of the ring side never reaches the core, whichever
  reset ends first. A load whose ``ring_clk`` edge comes 8 or more ``clk``
  cycles before ``ring_rst_n`` falls still reaches the core. A closer one may
  be lost.
* The configuration in use by the core does not change. A core reset that
  comes later, before any new load, leaves the core with no configuration, so
  its results carry ``no_configuration`` and report no seed as isolated.

Cases where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - more than ``2 * ENGINES`` seeds in a frame
     - later seeds are taken and dropped, and the event's results carry
       ``seed_overflow``
   * - fewer seeds than engines
     - only the seeds taken give results, in seed order
   * - seed or beat in frame cycle 503
     - it belongs to the ending frame's event
   * - seed or beat in frame cycle 0
     - it belongs to the new frame's event
   * - missing or early ``tuser[0]``, streams that disagree
     - frame timing does not change, and the event carries ``stream_error``
   * - ``ring_load`` during a frame, or in consecutive ``ring_clk`` cycles
     - applied at the end of the next frame cycle 17 as stated above, and the
       last load wins
   * - ``ring_load`` and ``ring_shift`` together
     - the holding register takes the value from before the shift
   * - engines finishing together
     - every engine finishes in the same cycle, and the results leave in seed
       order, one a cycle
   * - SRAM reads and writes
     - the event of frame N is written to one half of each SRAM while the event
       of frame N-1 is read from the other half, so the two never meet
   * - reset in mid-traffic
     - as described under Resets. The first access after the reset ends is
       taken if it comes at edge ``E + 2`` or later, and a seed if it comes at
       edge ``E + 3`` or later, because ``seed_ready`` is low at edges ``A + 2``
       to ``E + 2``

Scan
----

In scan shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Every
flip-flop is a scan flip-flop, and the chains are inserted after synthesis.
Chains 0 to 7 hold ``clk`` registers and chain 8 the ``ring_clk`` registers.
The kit's scan flip-flop has an inverting output, so a chain may invert the
data it shifts. In functional operation ``scan_en`` must be 0, and each
``scan_out`` shows the last flip-flop of its chain, which need not be reset, so
its value carries no meaning there.
