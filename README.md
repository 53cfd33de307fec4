# Depth-segmented isolation unit

`isolation_unit` is a hard macro for the endcap calorimeter trigger, built on
ASAP7 at 1.122 GHz. In every 504-cycle frame it takes one event of 1,536
trigger cells on two 64-bit streams, writes them into eight two-port 128x64
SRAMs, computes the lower-median pileup density of every layer group and ring,
and in the next frame tests up to twelve seeds of the event for isolation with
six engines, sending one 64-bit result per seed. A register ring on its own
50 MHz clock carries the cone and core radii and the two thresholds. The trigger
processor die carries six of these macros, one per phi wedge.

![routed layout of release 3.1, cells coloured by unit, SRAM clock gates in gold](runs/release_3.1_layout.png)

Final layout of run r19 (release 3.1), drawn by `flow/unit_map.py` (`make
layout-map`): SRAMs in dark grey along the north edge with their 16 clock
gates in gold beside the clock pins, engines red, density table blue, median
units green, seed buffer purple, result stage orange, and the 34 spare
clusters in magenta.

## Release 3.1

Release 3.1 is a new layout of the RTL on main in which `seed_ready` is low
at every edge at which the core reset acts, edges A + 2 to E + 1, and at
E + 2, with A the first `clk` edge that samples `rst_n` low and E the first
that samples it high again (*Interface of the isolation unit*, Core reset
alone). In 3.0 the port
was a register that the synchronized reset cleared, so it was still high at
edge A + 2, and a seed offered there was taken by logic in reset and lost.
The port is now the ready register AND NOT the synchronized reset, so its
clock-to-output starts at the reset synchronizer (FF view at the
constraints' load: 297 ps rising, against 228 ps in 3.0). The clock tree stage gives the early branch of the
input registers a hub buffer at the centre of its branch buffers and tries
five root cells at each trunk tap, which holds the branch 27 to 6 ps before
the mean clock arrival at SS. The die, pins, SRAM places, spares and
abstract are those of 3.0. The run record is `runs/r19_seed_ready.rst`.

The release build, one `make signoff THREADS=8 SIGNOFF_ARGS=--release` from
a clean clone of commit 987cbb1, passed sign-off (SIGNOFF PASS, 32 checks,
nothing pending) with every goal met, and then every project check (`make
signoff: every check passed`, 55 minutes). Its netlist, views, GDS and SPEF
equal the working build's byte for byte (`runs/release_3.1.rst`).

## Release 3.0

Release 3.0 is a new base layout of the RTL on main that draws 51.4 mW at the
workload against 87.5 mW in release 2.0. In 2.0 the 16 SRAM clock pins took
every edge of `clk` and drew 48.3 mW. In 3.0 each SRAM clock pin has its own
clock gate (`ICGx4` in SLVT), enabled by the macro's `ren_in` or `wen_in`,
placed beside the pin and made its leaf driver, and the pins draw 10.9 mW.
The crossbar clocks each SRAM's output register only in the cycle after a
read. The density table keeps its shadow and active entries, but each entry
has a shadow gate and an active gate of its own (192 `ICGx4`), so the entries
need no enable mux. The flow clocks both gates of an entry from one net, so
the 960 copy paths, which took 524 hold buffers in 2.0, need none
(*Specification of the isolation unit*, Memories and Clock gating). A
two-bank table was tried first and dropped for its area. The zero-energy rule
of 2.1 is part of the RTL. Hold is repaired as in run r13: to the
constraints at the clock tree, 7 ps over them at global route, and 5 ps over
them on the extracted parasitics in the ECO stage. The chain from the input
ports through their registers and the registers that copy them to the SRAM
write inputs has no logic, so the clock tree stage hangs those 336 registers
on a branch of their own, clocked about 25 ps before the mean at SS, and taps
the SRAM write gates from the trunk ahead of it. The shift links between
leaves run from the latest clock to the earliest. That took the hold buffers
from 760 (run r17, the first build of 3.0, which missed the project's bound of
600) to 486 (*Specification of the isolation unit*, Clocks). The die, pins,
SRAM places and the 34 spare clusters are those of 2.0, and the abstract is
the same file. The run records are `runs/r17_power_recovery.rst` and
`runs/r18_hold_chain.rst`.

Its release build, from a clean clone of commit 67dc77d, passed sign-off
with `--release` and every project check (`runs/release_3.0.rst`).

## Targets

Figures of release 3.1 are those of run r19, from sign-off and the project's
checks on the working build of commit 987cbb1 (`runs/r19_seed_ready.rst`),
which the release build equals byte for byte (`runs/release_3.1.rst`).
Figures of release 3.0 are those of run r18 (`runs/release_3.0.rst`). Paths
through the SRAMs are timed with the kit's typical-only SRAM view and a 10%
derate, so every figure that rests on them is an estimate, as are the power
and the IR drop, which include 3 mW per SRAM on top of its Liberty view.

| target | required | release 3.1 (run r19) | release 3.0 (run r18) |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 0.891 ns, slack >= 0 | +63.4 ps in `func`, +688.3 ps in `shift` (sign-off); at TT +206.0 and +748.5, at FF +258.8 and +781.3 ps | +58.4 ps in `func`, +704.9 ps in `shift`; at TT +224.8 and +757.1, at FF +271.3 and +787.3 ps |
| hold at SS, TT and FF | slack >= 0 | +24.9 ps at SS, +12.9 ps at TT, +5.5 ps at FF, the same in both modes (sign-off) | +24.0, +12.0 and +5.3 ps |
| margins | setup at SS at least +47.5 ps, hold at least +4.0 ps | +63.4 and +5.5 ps (goals of `signoff/isolation_unit.toml`) | +58.4 and +5.3 ps |
| uncertainty, OCV | 27 ps setup, 8 ps hold, 5% derate | in the constraints, checked by sign-off's `sdc` | the same |
| clock insertion delay at SS | <= 350 ps to every flop and to all 16 SRAM clock pins (`make measure-routed` fails above) | flops 239 to 314 ps, SRAM read clock pins 282 to 285 ps and write clock pins 217 to 220 ps behind their `ICGx4` gates | flops 249 to 340 ps, SRAM read clock pins 292 to 316 ps, write clock pins 237 to 243 ps |
| hold buffers | at most 600 (`make measure-routed`) | 484, 49.4 um2, ending on 85 scan inputs, 399 other functional inputs, no SRAM input and no active copy | 486, 49.6 um2 |
| power | at most 60.0 mW at the workload (sign-off's goal, TT) | 51.4 mW (sign-off), of which 35.0 mW in the SRAMs and 10.9 mW on their clock pins (`runs/r19_power_budget.txt`) | 51.4 mW (`runs/r18_power_budget.txt`) |
| cell area | at most 6,600 um2 (sign-off's goal) | 6,283 um2 | 6,321 um2 |
| SLVT share | <= 32% of cells (`make measure-routed` fails above) | 2.04% of cells | 2.02% of cells |
| outline | rectangle 1.5:1, 50% starting utilization; die area at most 16,900 um2 | the frame of 1.1: core 153.8 x 101.5 um, 1.515:1; die 158.1 x 105.8 um, 16,735 um2 (sign-off's `frozen` and goals) | the same |
| placed cells | about 50,000 | 45,242, taps and fill aside, of which 544 spares; 55.3% utilization with taps | 45,573; 55.6% |
| latency | every result within 900 cycles of its frame start | 872 cycles (bench `test=workload`) | 872 cycles |
| engines, seeds per event | 6 to 8, seeds = 2 x engines | 6 engines, 12 results a frame (bench) | the same |
| pins | streams and seeds west, results east, ring north | those of 1.1, LEF byte-identical (`make check-floorplan-routed`, `make check-views`, sign-off's `frozen`) | the same |
| layers | signals M2 to M7, power M8 and M9 | as specified (sign-off's `routing`) | the same |
| static IR drop | <= 3% per rail, 3 mW per SRAM | 0.92% on VDD, 1.01% on VSS (sign-off, TT, 0.7 V) | 0.89% and 1.04% |
| density table | cell area and each read port's slack from the routed database | 1,910.3 um2; every read port at +148.5 ps or better, with no exception | 1,919.6 um2; +137.3 ps or better |
| timing views | setup and hold arcs with OCV | derates in every setup and hold arc of `views/`, clock-to-output without (`make check-views`) | the same |
| spare cells | 34 clusters of 16, inputs tied, outputs open | 544 spares and 34 tie cells (`make spare-report`) | the same |
| wire length, DRC markers | recorded; no class beyond a stock block's | 304,864 um; 26,023 stock markers in 14 rules (sign-off `drc`) | 307,917 um; 26,496 in 14 rules |

## Releases

| release | commit | run | status |
|---|---|---|---|
| 3.1 | 987cbb1 | r19 | SIGNOFF PASS with `--release`, and every project check passed; `seed_ready` low at every edge of the core reset |
| 3.0 | 67dc77d | r18 | SIGNOFF PASS with `--release`, and every project check passed; r17 (f3dcfac) was the first build, with 760 hold buffers against the bound of 600 |
| 2.1 | 86856c5 | r16 | SIGNOFF PASS with `--release`; the zero-energy rule as a metal-only ECO from 18 spares of 2.0 |
| 2.0 | 1138cd6 | r15 | SIGNOFF PASS with `--release`; a new base layout on the frame of 1.1, with 544 spare cells |
| 1.1 | 6f92a0e | r14 | SIGNOFF PASS with `--release`; the pass-bit rule as an ECO on the routed database of 1.0 |
| 1.0 | 1739610 | r13 | SIGNOFF PASS with `--release`; first release |

*Release notes of the isolation unit* give each release's build command,
sign-off, figures, records and open items. `runs/runs.rst` lists every run.
Nothing is pending in `signoff/pending`.

## Hand-off views

`views/` holds the views of release 3.1 (run r19), written by `make views`
from the final database: the abstract `isolation_unit.lef` (that of 1.1, 2.0
and 3.0, byte for byte), Liberty at SS and FF with the arcs of both modes and the
derates in every setup and hold arc, and an SDC for each mode and corner.
Sign-off's `[[rebuilt]]` compares them with the build's. The GDS, netlist
and SPEF stay in the build, and the release records give their checksums. `make check-views` checks the views against the
pin table of *Interface of the isolation unit* and the routed port timing.
*Integration notes* are written for the die that places the six copies.

## Tests

`make check` is the test command that CI runs (`.ci/run`, with `THREADS=8`).
Its five steps each run even after another has failed, and it prints
`check: N passed, M failed` and fails if any step did.

| step | runs |
|---|---|
| `check-signoff` | `signoff run signoff/isolation_unit.toml -j THREADS --only lock,design,bench,mutants,coverage` into `build/signoff/isolation_unit_check` |
| `gpl` | the flow through global placement |
| `check-early` | `signoff run -j THREADS --early` on the global-placement database |
| `check-model` | the reference model's own tests |
| `check-floorplan` | `scripts/check_floorplan.tcl` on the global-placement database, with `SPARES_EXPECTED=0` |

The `[[fault]]` entries of the configuration are judged by sign-off's
`faults` check, which `make check` does not run. The four on the result stage
(two on the pass-bit rule, two on the zero-energy rule) need only the sources
and must fail the bench. `pin_on_wrong_edge` needs the placed database, and
the three view faults need the final database and its SPEF.

`make signoff` runs the flow to GDS and views, the whole `signoff` run
(`SIGNOFF_ARGS=--release` for a release), and then `make scan-sim`,
`four-state-sim`, `measure-routed`, `check-views`, `spare-report` and
`check-floorplan-routed`. Each stage has its own target (`make synth` to
`make views`), and so do `measure-placed`, `measure-cts`, `hold-gap`,
`drc-classes`, `frame`, `layout-map` (the picture above) and
`frame-activity` (clock gate enables by frame cycle on the RTL). `make verify-faults`, `make verify-drc-classes`
and `make spare-faults` plant a bad input for each check and expect it to fail
with its own message.

The measurements count the hold buffers by what they end on and fail above
`HOLD_BUFFER_LIMIT` (600), and `make verify-hold-faults` adds 700 of them to a
copy of the routed database (`tests/cases/plant_hold_buffers.tcl`) against a
limit 350 above its count. They also fail when the latest `clk` sink, flop or
SRAM clock pin, is over 350 ps at SS, or when SLVT cells are over 32% of the
cells or of their area, each with its own message once every section is
written. `make verify-faults` plants six delay cells on one flop's clock pin
(`tests/cases/plant_late_clock.tcl`) and swaps every LVT and RVT cell that has
an SLVT twin (`tests/cases/swap_to_slvt.tcl`). The scan shift simulation pulses `clk` alone and
then `ring_clk` alone, so a flop on the wrong clock breaks its chain.
`scripts/power_budget.py` splits the power of a sign-off run by class, SRAM
clock pin, unit and flop group, and fails unless the classes add up to
sign-off's `power_mw` within 0.01 mW.

The floorplan check, the measurements and the scan shift simulation set the
unclocked spare cells (`spare_*`) aside by name and fail if their number
differs from `spares(count)` in `flow/settings.tcl` or if any other flop is
unclocked or off a chain. A database from before the placement stage holds no
spares and is checked with `SPARES_EXPECTED=0`. The spares that a metal-only
change uses are listed in a mapping file (`SPARE_MAP=`), which is empty on main.

## Tools

The project needs the machine's `signoff` command (its sign-off: only
SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3, GNU make, jq, GNU
patch for the fault patches in `tests/faults/`, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `build/` holds every
generated file.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM simulation model |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | Tcl flow, one script per stage, settings by stage |
| `mk/` | make targets of the checks, verification, spares, DRC classes, frame and derated views |
| `scripts/` | scan shift and four-state simulation, measurements, floorplan, view and spare checks, DRC classes, power budget, frame activity |
| `signoff/` | sign-off configuration `isolation_unit.toml`, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `views/` | hand-off LEF, Liberty and SDC of release 3.1, written by `make views` |
| `floorplan/` | the frame of release 1.1 that the floorplan reads, written by `make frame` |
| `runs/` | run table, run and release records, the power budgets of r15, r17, r18 and r19, the frame activity of r17, layout pictures |
| `tests/` | inputs and planted faults of the project's checks, `cases/plant_hold_buffers.tcl` and `cases/move_flop_clock.py` among them |
| `eco/` | ECO sources of releases 1.1 and 2.1, which run at their release commits |

The ECO sources of releases 1.1 and 2.1 (the patches, ECO scripts, `mk/eco.mk`,
`signoff/isolation_unit_eco.toml` and `signoff/isolation_unit.common.toml`)
are kept in `eco/release_1.1/` and `eco/release_2.1/`, outside the build and
CI. They run at commits 6f92a0e and 86856c5, where they stand at their own
paths (`eco/README.md`).

## Closed

These items were closed on main up to the release commit of 3.1.

- `seed_ready` is low at every edge at which the core reset acts (release
  3.1, run r19). The testbench equals the locked bench, whose runs
  `core_reset` and `ring_reset` check the port from edge A + 2; both failed
  on the RTL of 3.0 and pass now. Lock, design, bench, mutants (the five
  survivors below) and coverage (100%) pass at commit 6f1e813.
- The early branch has a hub at the centre of its branch buffers, and its
  root takes one of five cells at each trunk tap (run r19): 484 hold buffers,
  port skew 29.9 ps at SS against 44.55 (r18: 43.2).
- `make measure-routed` fails on a clock insertion delay over 350 ps and on
  an SLVT share over 32%, and `make verify-faults` plants both. On the
  working build of r19 it ended with `verify-faults: every check failed on
  its bad input`: 655.3 ps at the planted flop, 98.87% SLVT, and 1,184 hold
  buffers against a limit of 834.
- *Interface of the isolation unit* gives the reset edges from edge A, the
  results still presented at a core reset, the zero sums of a stream-error
  event, the table load at the end of frame cycle 17 with 9 `clk` cycles
  from the `ring_clk` edge, the spacing of a ring reset after a load, and the
  `ring_clk` period and running clock that the reload after a core reset
  needs. The specification's frame schedule counts in the interface's frame
  cycles.
- `.ci/run` on a clean clone of f3bbea9 with an empty `HOME` passed
  `check: 5 passed, 0 failed` in 478 s.

- Release 3.0 (run r18): SRAM clock gates, per-entry table gates and output
  register gates, with sign-off passing at 51.4 mW, 6,321 um2, +58.4 ps
  setup and +5.3 ps hold, every SRAM pin within the 350 ps insertion limit,
  and 486 hold buffers against the bound of 600. Rows Q1 to Q5 of *Design
  review of the isolation unit* are covered.
- The input chain clocked early (run r18): the registers of the cell stream
  and seed ports and their copies on a branch of their own tapped from the
  trunk, the SRAM write gates tapped ahead of it, and the shift links ordered
  by clock arrival. Run r17 (commit f3dcfac) missed the bound with 760.
- The flow reads its constraints after the stage's parasitics, so the
  register from which the ports are timed is picked as sign-off picks it.
- `make frame-activity` gives the clock gate enables over the frame on the
  bench's workload (`runs/r17_frame_activity.txt`).
- `.ci/run` on a clean clone of 67dc77d with an empty `HOME` passed
  `check: 5 passed, 0 failed` in 508 s, beside the release build.

- Specification, interface and design review table (`doc/`), with R15 found
  by gate-level simulation from a random start and fixed in the RTL.
- Reference model with 32 tests, seen to fail on a patched density rule and,
  in its test of the pass-bit rule, under the rule of release 1.0.
- RTL at full size, six engines, frozen for release 1.0 at commit 4e16ad4 and
  changed since by the pass-bit rule (197ced2) and the zero-energy rule
  (afd2ffd). The testbench equals the locked bench of 2.1, with twelve runs.
  Mutants 28 of 30 and 18 of 20 and line and branch coverage of 100% (461
  lines, 174 branches) were reached in `make check` at c118192, and lock,
  design, bench, mutants and coverage pass at afd2ffd.
- Constraints by mode, with every exception named and explained.
- Flow to GDS and views with content-keyed stages, nine scan chains, routing
  on M2 to M7 and an ECO stage, and the project's checks on the final
  database, each with planted faults that it catches.
- Closure at the causes (run r13): chains stitched again by leaf buffer after
  the clock tree, the largest nets buffered at placement (fanout bound 64)
  and global route, and the hold repair that release 3.0 takes up again.
- Timing-driven placement inside the frame of macros, pins and grid. The
  fenced arrangement of runs r09 to r11 is withdrawn.
- DRC marker classes by source (`make drc-classes`), 25,700 markers in 14
  rules in r13 against 28,291 in 17 in r08.
- The ECOs of 1.1 and 2.1 are off main, and both rules are in
  `rtl/result_stage.sv`. `make check THREADS=4` passed its 5 steps from an
  empty build folder in 17.8 minutes at commit c118192.

## Open items

- The port registers keep about one hold buffer a bit (180 of 486 in run
  r18; the 484 of r19 were not traced to their ends). A branch early enough
  for none would take the port registers past sign-off's bound of 44.55 ps
  from the mean. The offsets of 25 and 35 ps were not swept.
- The power over the frame in *Integration notes* (Release 3.0) is estimated
  from frame means and the gate activity of `make frame-activity`; sign-off's
  drop analysis is static, so the drop at the current step of about 155 mA
  for six copies is not analysed.
- Sign-off's mutant draw does not reach the line that release 1.1 changed,
  and the two pass-bit faults stand in for it. The four faults of the result
  stage were caught by the bench on main in runs r17 and r18 (`faults` 8 of 8), after
  the patch of `relative_pass_without_stream_error` was made again on the
  line of 2.1.
- In the bench run `zero_energy`, the one seed with zero energy and a sum
  above 0 in each event sits last in its round, and no seed with nonzero
  energy there has a sum above 0.
- The clock-to-output arcs of the Liberty views carry no derates, since one
  table serves the top's setup and hold, so the output rows of the margin
  table in *Integration notes* still apply. The derates added to the setup and
  hold arcs are exact at no transition and move by up to 1.8 ps at SS at 80 ps.
- The derate step and the view check compute an arc's routed figure by one
  definition in two scripts, so the check does not test that definition.
  Without the derates it agrees with `write_timing_model` within 0.01 ps.
- The farthest standard cells lie 35.5 um from a spare cluster in r15, on the
  north edge in the gaps between SRAM pairs, where the grid places none.
- The scripts know the spares by name alone. A working flop named `spare_*`
  would be set aside unless the count then differed, and without a mapping
  only the spare report checks that the spare flops' clocks are tied.
- Sign-off does not judge the 25,668 DRC markers of classes that stock blocks
  also break (r15), and its deck ran on 36 of the 176 windows, which leave out
  most spare clusters. In r13, 15% lay inside the kit's cells, 75% on the
  grid's via stacks and 10% on routed wires, where the router works to the
  technology LEF, which lacks those rules (`runs/r13_closure.rst`). The 11
  `GATE.S.1` markers that joined the list in r15 were not traced to cells.
- Five mutants survive on main, the four of release 1.0 and one in the logic
  of release 3.0. None of them changes a port in any cycle, so no test at the
  ports can catch them.
  - `layer_crossbar.sv` line 50, `read_done` of layer group 1 set to 1
    instead of 0 in reset. The gate of that SRAM's output register then opens
    during the reset and in the cycle after it, and the register, which has
    no reset, loads the macro's output before any read. The engines take the
    register only in the cycle after a read of the macro, which reloads it
    first, so the mutant costs only the power of those clock pulses.
    A bench that counted the pulses of each output register's gated clock
    against the reads of its macro would catch it, but the bench of this
    release is locked.
  - `seed_buffer.sv` line 135, `engine_present` stuck at 1. An engine without
    a seed runs a round, and the one specified effect is that its clock gate
    opens (*Specification of the isolation unit*, Clock gating), which a bench
    cannot see, because it must not reach inside the flat netlist.
  - `config_ring.sv` line 62, the reset value of `request_seen` inverted. It
    is read only when the holding register's valid bit is still clear, so the
    mutant is equivalent, but sign-off does not prove it.
  - `isolation_engine.sv` line 132, `valid_6` of engine 3 without its reset.
    It is cleared from `valid_5` within the three reset cycles of *Interface
    of the isolation unit* (Resets), and a stale step would be overwritten
    before any sum is sent.
  - `config_sync.sv` line 42, `toggle_seen` stuck at 0. The core copies the
    stable holding register in every cycle of an odd toggle instead of once,
    and the copies are equal. After a core reset the copy comes before the
    reload handshake, within the 150 cycles that the interface document allows.
