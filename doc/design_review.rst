Design review of the isolation unit
===================================

Each row below is a fault of the plan, shown by a concrete case worked through
it step by step, with its severity, the change that settles it or the reason
for none, and the testbench run, flow measurement or reference model test that
covers it. Rows R1 to R11 come from the first reading of the plan against the
requirements, and rows R12 and R13 from a second reading. Row R14 covers the
architecture changes made since, with the case that each change answers, and
row R15 a fault that gate-level simulation found. Row R16 is the one change of
function in release 1.1. Every fix of rows R1 to R16 is stated as settled in
the interface document (*Interface of the isolation unit*) and in the
specification. Rows E1 to E5 come from the reading of the plan for release
1.1, which is built as an ECO on the routed database of release 1.0. The
release 1.1 build is run r14. From release 2.0 the rule of row R16 is part of
the RTL, and the ECO of rows E1 to E5 is kept only at commit 6f92a0e. Row R17
is the change of RTL in release 2.0, and rows S1 to S7 come from the reading of
the plan for release 2.0, a new base layout with spare cells on the frame of
release 1.1. The release 2.0 build is run r15. Row R18 is the change of
function in release 2.1, and rows P1 to P4 come from the reading of the plan
for release 2.1, a metal-only ECO on the routed database of release 2.0 that
uses its spare cells. The release 2.1 build is run r16. Rows Q1 to Q5 come
from the reading of the plan for release 3.0 (section Release 3.0).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - With the table loaded at frame cycle 0, a legal stream paced at beat
       ``k`` in cycle ``floor(2.625 k)`` ends ring 11 of groups 3 and 7 at
       cycle 501. Its median is written at 517, after the load at 504, so event
       N is processed there with the densities of event N-1. The plan's
       deadline for the last beat (cycle 479) is not in the requirements.
     - serious
     - Median latency is exactly 16 cycles. The active table, the
       configuration and step 0 are loaded at the end of frame cycle 17.
       Beats may arrive up to cycle 503, and the last result leaves at cycle
       874 of 900.
     - Bench run with both streams paced to end at frame cycle 503, results
       checked against the model.
   * - R2
     - A ring reset alone changes the configuration in use. After an odd
       number of loads the load toggle is 1. The ring reset clears it, the core
       sees a change and applies the cleared holding register, so every seed is
       reported isolated.
     - serious
     - The holding register has a valid bit, set by ``ring_load`` and cleared
       by the ring reset. The core discards a copy whose valid bit is clear.
     - Bench run with a ring reset alone in mid-traffic after one and after two
       loads, results unchanged, then an access in the first ``ring_clk``
       cycle after the reset ends.
   * - R3
     - The reload after a core reset samples the holding register with no
       synchronizer. A ``ring_load`` inside the capture window gives a mixed or
       metastable 60-bit copy, and reset logic is not accepted as the
       qualifier of a crossing.
     - serious
     - After a core reset the core sends a request through a synchronizer, and
       the ring side flips the load toggle again if its holding register is
       valid. Every copy is enabled by the synchronized toggle.
     - Bench run with a core reset alone and a ``ring_load`` at its release,
       configuration restored. ``signoff`` clock-domain crossing check.
   * - R4
     - The ring ports cannot meet a 10 ns budget in ``shift``, where
       ``ring_clk`` is 10 ns. ``ring_out`` has about 10 - 10 - 0.11 - 0.03 =
       -0.14 ns of slack, and the scan flip-flop's setup arc does not depend on
       scan enable.
     - serious
     - The 10 ns ring budget holds in ``func`` only. In ``shift`` every port
       has half of the 10 ns period as input and output delay. Both are in the
       specification's limits.
     - ``signoff`` timing in mode ``shift``.
   * - R5
     - Seeds held back during a core reset are charged to the next event. With
       the reset released at frame cycle 495, seeds 11 to 15 of event F are
       taken after the boundary and land in the bank of event F+1. A 17th seed
       stalled at the boundary would shift every later event by one seed.
     - serious
     - A seed beyond ``2 * ENGINES`` in a frame is taken and dropped, and the
       event's results carry ``seed_overflow``. No results are sent for the
       first event after a core reset. An event tag in the seed word was not
       adopted, because the requirements fix the seed fields.
     - Bench runs with a core reset alone in mid-traffic with seeds held valid,
       and with a 17th seed in a frame. Model tests of overflow and
       suppression.
   * - R6
     - Insertion delay exceeds 350 ps on gated flip-flops. An LVT tree of about
       300 ps at SS and an LVT ``ICGx1`` (31 to 41 ps) give 331 to 341 ps
       before the clock port's driver, with the 25 fF SRAM clock pins at the
       far edge.
     - serious
     - Clock buffers and clock gates are SLVT (about 500 cells), the SRAM
       clock pins have their own leaf buffers, and the trunk runs on M5 to M7.
     - Insertion delay measured after clock tree synthesis at SS, to every
       flip-flop and all 16 SRAM clock pins.
   * - R7
     - The SRAM read stage count is off by one. The macro registers
       ``raddr_in`` itself, so a flip-flop beside the macro plus the output
       register makes three edges where the stage table had two, and each
       engine would sum its neighbour's cells.
     - minor
     - The macro's own input register is stage 2, and no flip-flop stands
       before ``raddr_in``. One added there moves the word select and density
       read one cycle later.
     - Bench scoreboard on every result, with a different seed on each engine.
   * - R8
     - Rank counting without a rule for ties finds no value of rank 7 in a ring
       of nine energies of 3 and seven of 7.
     - minor
     - A value's rank counts the values that are smaller, or equal with a
       lower phi.
     - Bench case with repeated energies in a ring, checked against the model.
       Model test of equal values.
   * - R9
     - A saturated sum passes an absolute threshold of 2^20 - 1, so a true sum
       far above the range is reported isolated.
     - minor
     - The saturation flag clears the absolute pass bit.
     - Bench case with a saturated sum and that threshold. Model tests of a
       saturated sum and of a sum of exactly 2^20 - 1.
   * - R10
     - A synchronous reset on every core flip-flop adds about 7,000 gates
       (612 um2) that the unit estimates do not carry.
     - minor
     - Only control and state flip-flops have a reset.
     - Cell count by unit at the first synthesis.
   * - R11
     - The seed buffer estimate of 1,500 cells is about half of what 896
       flip-flops with hold multiplexers and read selects need.
     - minor
     - The estimate is 2,300 cells.
     - Cell count by unit at the first synthesis.
   * - R12
     - A ring reset followed later by a core reset leaves the core with the
       cleared configuration. Every seed is then reported isolated, with all
       radii and both thresholds at zero. The same holds between power-up and
       the first load.
     - serious
     - Results carry ``no_configuration`` until the core has applied a valid
       copy, and the flag clears both pass bits.
     - Bench run with a ring reset, then a core reset. Model test of a result
       with no configuration.
   * - R13
     - The event number in the results had no common origin across the six
       units, so their results could not be matched by event, and it stayed
       wrong after a core reset.
     - serious
     - ``cell_front_tuser`` and ``cell_back_tuser`` are 9 bits wide, with the
       source's event number in bits 8:1, and the number is loaded at every
       frame.
     - Bench run with a core reset in mid-traffic, then event numbers checked.
       Model test of the event number sources.
   * - R14
     - Architecture changes made since, each with the case it answers. The
       wider ``tuser`` answers R13. ``stream_error`` answers a stream that lost
       a beat or carried ``tlast`` early, which gave normal-looking results
       with every later cell of the event in the wrong group, ring or column.
       ``seed_error`` answers a seed at phi 14 or ring 13, whose engine read
       past its window into another ring's words or rows never written.
       ``no_configuration`` answers R12. The frame lock answers a first beat
       that came early, late or on one stream only, which restarted the frame
       counter and moved the table load, SRAM half and engine schedule, so the
       events around it were processed against the wrong half.
     - serious
     - Frames follow every 504 cycles from the first beat after a core reset,
       and a first beat in any other cycle is taken as an ordinary beat. A
       frame with a stream fault flags ``stream_error`` in every result of its
       event. A seed out of range is tested with sum 0, pass bits 0 and
       ``seed_error``.
     - Bench runs with a missing beat, an early ``tlast``, a late first beat
       and first beats with different event numbers, each followed by a clean
       frame whose results are checked. Bench case with seeds at phi 2 and 13,
       ring 12 and bits 31:28 set. Model tests of stream and seed errors.

   * - R15
     - At power-up the core can leave reset while the ring side has not yet
       seen a ``ring_clk`` edge with its synchronized reset active. Until then
       the ring registers hold power-up values, so the toggle can flip with the
       valid bit set, and the core applied a copy of whatever the holding
       register held. The gate-level bench showed it from a random start, with
       results isolated against thresholds that were never loaded.
     - serious
     - The core samples ``ring_rst_n`` through ``sync_2ff`` and takes no copy
       while it is low. The ring side is reset before the pin rises, because
       the pin is held low for three ``ring_clk`` cycles.
     - Gate-level runs of every bench test from random starts
       (``signoff`` check gatesim).
   * - R16
     - The pass bits of an event with ``stream_error`` were not specified, and
       the result stage of release 1.0 tests such an event like any other.
       When the front stream loses a beat, every later cell of groups 0 to 3 is
       written one word early, so a seed's annulus is summed from cells of
       other columns and rings, and a seed inside a shower can pass both tests.
       The result sorter takes ``isolated`` as final and keeps that seed. On
       the release 1.0 result stage, the bench run below sees seeds of its
       broken events leave with both pass bits and ``isolated`` set.
     - serious
     - From release 1.1 ``stream_error`` clears ``absolute_pass``,
       ``relative_pass`` and ``isolated``. The sum and ``saturated`` stay
       unspecified, and the ports, the other fields and the result timing do
       not change. The frozen RTL is left as it is, and the change of one line
       in ``result_stage`` is a patch applied to a copy.
     - Bench run ``stream_error_pass``, with every kind of stream error of the
       interface document (Frames) on seeds that would pass both tests, fails
       on the result stage of release 1.0. Every other run checks the pass bits
       as 0 under ``stream_error``. Faults of the ECO configuration on the
       changed line (the term stuck at 0, and dropped from ``relative_pass``
       alone), both caught by the bench, and from release 2.0 faults of
       ``signoff/isolation_unit.toml`` on ``rtl/result_stage.sv``. Model test
       of the rule.
   * - E1
     - A single views folder cannot serve both releases. The 1.1 views, with
       derates, would differ from the rebuilt 1.0 views by about 20 ps at SS.
       A derate step, or a GDS writer that leaves the date out, added to the
       view or finish scripts of 1.0 would change their stage keys, which the
       views print, and 1.0 would no longer rebuild to its record.
     - serious
     - The flow, view and finish scripts and the settings of 1.0 stay
       byte-identical. The ECO has its own script, build folder and committed
       views folder (``eco/views``), with its own ``[[rebuilt]]`` entries, and
       ``make check-views`` runs once for each database. The GDS and SPEF of
       1.0 get checksums of their content that leave the date out.
     - Clean ``make signoff`` in which both configurations pass, each with its
       own checksums (run r14: netlist 46789300a5c80374 as recorded for 1.0,
       GDS and SPEF of 1.0 equal without their dates).
   * - E2
     - The ``[frozen]`` bounds cannot be sized from the patch alone. The router
       moves neighbouring wires, and ``nets_rerouted`` counts every net whose
       shapes differ. A start cell that is resized and then legalized with
       padding at 56% utilization moves a neighbour.
     - serious
     - Bounds that a production ECO keeps: no cell moved, at most 100 cells
       added, and at most 2% of the nets rerouted. The ECO script holds every
       start cell dont_touch, so repair can only add cells, and stops if a
       start cell moved, was resized or was removed. New cells go only into
       sites freed of fill. If the router had disturbed more nets, the other
       wires would have been held as special nets.
     - ECO sign-off with ``[frozen]`` and its goals (run r14: no cell moved,
       resized or removed, 4 added, 8 nets rerouted).
   * - E3
     - The mutants that sign-off draws reach the changed line only by chance,
       and CI builds no patched copy, so a patch that lost the rule would pass
       CI.
     - serious
     - Two ``[[fault]]`` entries on the changed line with ``fails = "bench"``.
       ``make check`` applies the patch and runs lock, design, bench, mutants
       and coverage of the ECO configuration. The time that CI takes is
       measured.
     - Faults of the ECO configuration, both caught by the bench. CI and its
       time (``make check`` passed 6 steps on a clean clone in 15.5 and 19.3
       minutes, each with another run beside it).
   * - E4
     - A clock-to-output arc has one table, which the top uses for setup and
       for hold alike, so it cannot carry both derated values. The late value
       hides about 16 ps of hold at SS, and the early one makes setup
       optimistic.
     - serious
     - Derates go into setup and hold arcs only. Clock-to-output arcs carry
       none, and the output rows of the margin table stay in *Integration
       notes*. ``make check-views`` compares each kind of arc with the matching
       figure, once for each database (``make check-views`` for 1.0,
       ``make check-views-eco`` for 1.1).
     - ``make check-views-eco`` with a planted view that lacks the derates,
       a fault of the ECO configuration (run r14).
   * - E5
     - A bound of "no worse than the previous run by 5 ps" would admit hold at
       FF below the block's own margin of 4 ps. Release 1.0 has +4.0 ps, so
       -1.0 ps would pass.
     - serious
     - Fixed bounds: hold at SS and FF at least +4.0 ps, and setup at SS at
       least +47.5 ps.
     - Goals of the ECO configuration (run r14: hold +4.009 ps at FF and
       +21.4 ps at SS, setup +52.3 ps at SS).

   * - R17
     - The RTL on main must carry the pass-bit rule of release 1.1, or a new
       base layout would bring back the seed of a broken event reported
       isolated.
     - serious
     - The one-line change of the 1.1 patch goes into ``rtl/result_stage.sv``,
       with the bench run and ``design.json`` as they stood in the patch.
       Nothing else in the RTL changes.
     - Bench run ``stream_error_pass``, which fails on the 1.0 RTL. Faults
       ``pass_stream_error_stuck_at_0`` and ``relative_pass_without_stream_error``
       of ``signoff/isolation_unit.toml`` on ``rtl/result_stage.sv``, both
       caught by the bench. Coverage 100% of lines and branches, mutants 28 of
       30 and 18 of 20 with the four survivors of release 1.0 (run r15).
   * - S1
     - The 68 spare flops have their clocks tied low. The flow's
       ``check_setup`` step stops on unclocked register pins, the clock
       section of the layout measurement needs one clock on every flop, and
       the floorplan check counts scan coverage over every flop.
     - serious
     - The flow's setup check, its stitching at global placement and after
       the tree, and the project's scan shift simulation, measurement and
       floorplan check set aside exactly the cells named ``spare_*``. Each
       fails if their count differs from ``spares(count)`` (544), or if any
       other flop is unclocked or off a chain.
     - Flow to the routed database (run r15). ``make measure-routed`` and the
       floorplan check on the routed database pass. A planted flop outside the
       spares with its clock tied, and one spare renamed, fail the floorplan
       check, the measurement, the scan shift simulation and the flow's setup
       check (``make verify-faults``).
   * - S2
     - The floorplan sized the core from the synthesized area and global
       placement placed the pins after the cells, so a new netlist would move
       the die and the pins, and the top's routing to six copies would change.
     - serious
     - Die, rows, SRAM places and every signal pin shape come from
       ``floorplan/isolation_unit_frame.def``, which ``make frame`` writes from
       the final database of release 1.1. The pins are fixed from the
       floorplan on, and no pin placement follows.
     - Sign-off's ``frozen`` with the frame as its start, keeping pins, pin
       order, outline and placement: 4 of 4 items, 0 changes (run r15). The
       LEF of 2.0 is byte-identical to that of 1.1.
   * - S3
     - Setup and hold were repaired to 0 ps at every stage, so the goals of
       +47.5 ps setup and +4 ps hold were met by the placement's luck (r13:
       +52.5 and +4.009 ps). The remark in the settings that hold reads 4 to
       6 ps worse at the top named no run.
     - serious
     - From the clock tree on the repair aims at 60 and 6 ps, at global route
       at 30 and 10 ps (its setup estimate read 26 ps low in r13), and on the
       extracted parasitics at 55 and 8 ps. The remark is removed.
     - Goals ``setup_slack_func_SS_ns`` and ``hold_slack_ns`` (run r15: +62.7
       ps and +8.1 ps). The run record gives the hold buffers: 1,303 against
       974 in r13.
   * - S4
     - The setup and hold arcs of the views are scalars, so there is no
       transition index at which to compute a derate.
     - serious
     - Withdrawn. The arcs stay scalar at no transition, and the integration
       notes keep the largest change at 80 ps (1.8 ps at SS).
     - ``make check-views`` with the derates, and its planted view without
       them (``make verify-view-faults``), on the 2.0 database.
   * - S5
     - A spare ``DFFHQNx1`` has no scan input, so a register made from it in a
       metal-only change would break full scan.
     - serious
     - The spare flops are ``SDFHx1`` with clock, data, ``SI`` and ``SE`` tied
       low, so a later register joins its nearest chain by metal.
     - ``make spare-report`` lists the cell of each spare. The scan shift
       simulation with such a register in a chain belongs to release 2.1.
   * - S6
     - The placement stage's ``repair_tie_fanout`` would split each cluster's
       tie into one tie per input, or stop on a ``dont_touch`` spare. Also,
       ``global_connect`` skips a ``dont_touch`` cell, so spares given
       ``dont_touch`` first have no supply (ODB-0383).
     - minor
     - Spares go in after the tie repair, get their supplies, and then the
       ties, tie nets and gates get ``dont_touch``. They are legalized at their
       sites and fixed.
     - ``make spare-report``: one tie cell per cluster, every spare input on
       it, every supply pin connected, and eleven planted faults that it
       catches (``make spare-faults``).
   * - S7
     - The 1.1 ECO parts left on main would apply the patch to RTL that
       already carries it, and the two fault patches named the patched copy.
     - minor
     - The ECO's targets, patch, script, views and configuration leave main
       and stay at commit 6f92a0e. The faults aim at ``rtl/``.
     - CI on the first 2.0 landing. Sign-off's ``faults`` on the 2.0 build.
   * - R18
     - With the cluster energy ``Ec`` at 0, the relative test
       ``sum * 256 <= R * Ec`` passes every seed whose sum is 0, so a seed
       without cluster energy and with an empty annulus is reported isolated.
     - serious
     - From release 2.1 ``relative_pass`` is 0 when ``Ec`` is 0, and
       ``isolated`` follows. The result stage registers the zero detect of
       ``seed_field[3][15:0]`` in ``energy_zero_4`` beside ``seed_field[4]``,
       so that its gates stay off the relative compare path. The change is
       the patch ``eco/energy_zero.patch`` of the RTL, bench, model and
       ``design.json``, made in the metal layers from spare cells.
     - Bench run ``zero_energy``, which fails on the 2.0 RTL (Ec 0 with sums
       of 0 and above 0, Ec 1 and 0x8000 with a sum of 0, and zero and
       nonzero energies in consecutive slots). Model tests of the rule. Faults
       ``energy_zero_without_bit_15`` and ``energy_zero_one_stage_late`` of
       ``signoff/isolation_unit_eco.toml``, both caught by the bench. Coverage
       100% of lines and branches on the patched RTL, mutants 28 of 30 and 18
       of 20 with the four survivors of release 2.0.
   * - P1
     - The flow's ECO route deletes and reroutes each changed net whole, and
       the router also moves neighbours and clock trunks. A tapped net that
       2.0 routed partly on M6 or M7 would lose those shapes, and lowering the
       top layer on the routed database stops at old guides (DRT-0155).
     - serious
     - Each changed net's layers are read from the 2.0 DEF before routing,
       and the mapping takes only nets that 2.0 routed within M5 (among them
       the clock leaf, the ``scan_en`` branch ``net828`` and the chain link).
       The 42 changed nets are routed on M2 to M5 in a session of their own,
       read from the edited DEF, in which every other signal net is held as
       special wiring, and their wiring is copied net by net into the edited
       database.
     - Sign-off ``frozen`` on the 2.1 database: base layers, placement, pins,
       pin order, outline, ports, clock tree (the spare flop excepted), and V5
       to V9 with M6 to M9 and Pad unchanged; ``nets_rerouted`` within 100.
       The run record's table of each changed net's layers before and after.
   * - P2
     - The spare report requires ``dont_touch`` on every tie net that still
       ties spares. The plan cleared it on the used clusters' tie nets and did
       not set it again.
     - minor
     - ``eco/edit.py`` sets ``dont_touch`` again on each tie net that it
       rewired. The report's rule stays.
     - ``make spare-report`` on the 2.1 database with the mapping. Its planted
       tie net without ``dont_touch`` still fails.
   * - P3
     - The spare flop's leaf net and its chain neighbours were chosen apart,
       so both new shift links could cross between gated branches, with no
       hold buffer allowed against +8.1 ps of hold at FF in 2.0. A splice
       between synchronizer stages would also fail ``crossings``.
     - minor
     - The leaf ``clknet_leaf_12_u_result_stage.result_clk`` is chosen first,
       and the flop goes between ``seed_field[4][0]`` and
       ``seed_field[4][14]``, consecutive in chain 7 and both on that leaf,
       neither a synchronizer stage nor last in the chain.
     - Sign-off hold in ``shift`` at FF and ``crossings`` on the 2.1 database.
       The two new shift links at FF in the run record. The scan shift
       simulation with the spare flop in chain 7.
   * - P4
     - The plan let the change route on M1, which no stage of 2.0 uses for
       signals, and sign-off counts only some M1 spacing rules as stock.
     - minor
     - The change routes on M2 to M5. M1 carries only the landing of each
       ``VIA12`` on a cell pin.
     - Sign-off DRC on its own windows, and further ``--seed`` draws over the
       windows that hold changed shapes: 32 draws reached 8 of the 9, with
       no marker outside the stock list (run r16's record lists them).

The same readings worked these cases through without a fault. The 168-step
schedule visits every layer group, ring offset and word exactly once, and each
SRAM serves at most one engine per cycle for 6 to 8 engines. The partial sum of
four cells fits 18 bits. Reads of event N end before event N+2 first writes the
same SRAM half. The core is about 161 by 107 um at 50% utilization, and the
SRAM row of four facing pairs fits in 127 um with its pins on horizontal M4.
The stage delays at SS fit the 864 ps left after setup uncertainty.

Release 3.0
-----------

Release 3.0 is a new base layout that recovers power. It gates the clock pins
of the SRAMs, gives each shadow and active entry of the density table a clock
gate of its own (two banks were tried and dropped for their area), and returns
hold repair to the scheme of run r13. Rows Q1 to Q5 come from the reading of
the plan for release 3.0, and runs r17 (``runs/r17_power_recovery.rst``)
and r18 (``runs/r18_hold_chain.rst``) are its builds. Release 3.1 (run r19,
``runs/r19_seed_ready.rst``) is a new layout of the same design with
``seed_ready`` low at every edge at which the core reset acts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - Q1
     - An ``ICGx1`` as the leaf driver of a 25 fF SRAM clock pin takes about
       110 to 124 ps at SS (the kit's SLVT table at 23 fF), against about
       55 ps for the ``BUFx8`` leaf buffer of release 2.0. The 16 SRAM pins
       move from 287 to 296 ps (run r15) to about 355 to 400 ps, over the
       specification's limit of 350 ps, and the clock slew at TT is about
       170 ps. The later
       macro clock also cuts hold on the SRAM inputs at FF, where the worst
       hold path of run r13 was ``wdata_in[36]`` at +4.0 ps.
     - serious
     - The SRAM gates are SLVT ``ICGx4`` or stronger (about 41 ps into 23 fF
       at SS), chosen by the parameter ``DRIVE`` of ``clock_gate``. Insertion
       delay, clock slew and hold on the SRAM inputs are watched from the
       clock tree on.
     - ``make measure-routed`` on all 16 SRAM pins at SS: 292 to 330 ps
       (run r17), and in run r18, with the write gates tapped from the trunk,
       read pins 292 to 316 ps and write pins 237 to 243 ps; in run r19 282
       to 285 and 217 to 220 ps. Sign-off ``clocks``: worst clock slew 50.5
       ps (r17), 44.9 ps (r18) and 50.6 ps (r19) against 60. Hold at FF on
       the SRAM inputs: ``make measure-routed`` finds 2 hold buffers that
       drive an SRAM input in r17 and none in r18 and r19 (15 in 2.0).
       Traced through the inverters in front of the pins, 123 (r17) and 102
       (r18) reach the write data inputs. Sign-off hold at FF is +5.3 ps
       (r18) and +5.5 ps (r19) over all paths.
   * - Q2
     - Two banks chosen by the frame parity, which turns at frame cycle 0,
       take the medians of event N that arrive up to cycle 16 of frame N+1
       into the bank of event N+1. Event N is then processed with older
       densities on its late rings.
     - serious
     - The bank bit ``write_bank`` turns with the table load.
       Both write ports use it, and the shared read select uses its inverse.
     - Bench run ``paced`` (late rings, seeds on ring 11), which passes
       (run r17). The table built has no banks, and its copy stays at the end
       of frame cycle 17.
   * - Q3
     - Aiming at the goal plus the estimate error at each stage raises the
       early hold aims, because the tree's estimate misses the extraction by
       up to 34 ps (11.7 ps at the 99th percentile, read on the database of
       run r08 for run r12). Run r12 aimed at 12 ps after the tree and added
       1,421 hold buffers there. Only 579 of the 1,140 functional hold buffers
       of r12 end on the table, so the plan's bound of 400 leaves no room.
     - serious
     - Hold repair returns to the scheme of run r13: no margin at the tree,
       the measured estimate error (7 ps) at global route, and the goal of
       +4 ps and 1 ps more on extracted parasitics in the ECO stage. The bound
       is 600 hold buffers. A flop-to-flop copy that a new gate creates keeps
       its launch and capture under one gate.
     - Hold buffers by stage in run r17: 640 at the tree, 115 at global
       route and 5 in the ECO stage, 760 in all (none on the active copy),
       over the bound of 600. In run r18, with the input chain clocked early
       (``runs/r18_hold_chain.rst``): 306, 173 and 7, and ``make
       measure-routed`` counts 486, within the bound. In run r19
       (``runs/r19_seed_ready.rst``): 337, 131 and 16, 484 in all.
   * - Q4
     - Gating a median unit by beats or rings stops its 13-stage delay line,
       so the last median of a frame waits for the beats of the next event
       and misses the table load.
     - minor
     - The enable of a median unit's gate is the OR of its own valid bits, as
       on the engines. Release 3.0 gates no median unit, and the rule applies
       when one is gated.
     - Bench run ``paced``, which passes (run r17). No median unit is
       gated.
   * - Q5
     - Two banks with an enable multiplexer on every entry bit and read
       selects add about 1,920 multiplexers (170 to 250 um2, ``AO22x1`` at
       0.131 um2), against 59 um2 of room under the plan's cell area goal and
       about 90 um2 freed by fewer hold buffers.
     - minor
     - Each entry of each bank has its own clock gate in place of the enable
       multiplexers (192 ``ICGx4``). Keeping the copy, with a later clock on
       the shadow gates by construction, would also answer the case and was
       not taken.
     - The table's routed area, 1,924.5 um2 against 2,103 in 2.0, from the
       density section of ``make measure-routed``. Sign-off's
       ``cell_area_um2``, 6,341 um2 against the goal of 6,600 (run r17),
       1,919.6 and 6,321 um2 in run r18, and 1,910.3 and 6,283 um2 in run
       r19.

The reading worked these cases through without a fault. The SRAM view gives
its energy in pJ, so 1.345 pJ on both edges of 16 pins at 1.122 GHz is
48.3 mW. Gating at 9.5% writes and 50% reads leaves about 14 mW of SRAM clock
power and a total near 54 mW, and sign-off's power run counts the gated clock
pins. ``wen_in`` is registered, and ``ren_in`` is a select of registered bits.
Read data held between reads is never used unmasked, no read is issued in the
first cycle after reset, the gates pass the clock in scan shift, and the
netlist simulations model the gate. The locked testbench equals that of
release 2.1 and has 12 runs. The reading did not check the routed slack of the
gate enables or of a two-bank read select, nor the hold buffers of release 2.0
by cause beyond the splits of runs r12 and r13.
