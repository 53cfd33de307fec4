# Depth-segmented isolation unit

`isolation_unit` is a hard macro for the endcap calorimeter trigger, built on
ASAP7 at 1.122 GHz. In every 504-cycle frame it takes one event of 1,536
trigger cells on two 64-bit streams, writes them into eight two-port 128x64
SRAMs, computes the lower-median pileup density of every layer group and ring,
and in the next frame tests up to twelve seeds of the event for isolation with
six engines, sending one 64-bit result per seed. A register ring on its own
50 MHz clock carries the cone and core radii and the two thresholds. The trigger
processor die carries six of these macros, one per phi wedge.

![routed layout, cells coloured by unit](runs/layout.png)

Final layout of run r08, cells coloured by unit: SRAMs in dark grey along the
north edge, engines red, density table blue, median units green, seed buffer
purple, result stage orange.

**Status: SIGNOFF PASS in run r08.** Run r08 takes the full-size design to
GDS and hand-off views, and the whole `signoff` run in both modes at SS, TT
and FF gives SIGNOFF PASS (29 checks passed; frozen, antenna, rebuilt, levels
and record not applicable). The project's own checks pass on the final
database. A fresh `make signoff THREADS=8` on a clean clone of commit 8ed9c87
rebuilt it with the same figures and gave SIGNOFF PASS with the record check
too (30 checks) and "make signoff: every check passed". The figures below
come from commit e1bf9cd (run r08), and `runs/r08_eco.rst` has the record. The RTL is frozen at commit 4e16ad4. Runs r09
to r11 tried the plan's unit arrangement and did not reach sign-off, so the
tree keeps the flow of r08. Open items are listed at the end.

## Targets

Figures are from the runs named; `runs/runs.rst` has every run and its commit.
Paths through the SRAMs are timed with the kit's typical-only SRAM view and a
10% derate, so every figure that rests on them is an estimate, as are the power
and the IR drop, which include 3 mW per SRAM on top of its Liberty view.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 0.891 ns, slack >= 0 | +29.7 ps in `func`, +705.7 ps in `shift` (sign-off, extracted) | r08 |
| hold at SS, TT and FF | slack >= 0 | +8.0 ps at FF, +25.2 ps at SS (sign-off) | r08 |
| uncertainty, OCV | 27 ps setup, 8 ps hold, 5% derate | in the constraints, checked by sign-off's `sdc` | r08 |
| clock insertion delay at SS | <= 350 ps | flops 244 to 279 ps, SRAM clock pins 282 to 297 ps (`make measure-routed`) | r08 |
| SLVT share | <= 32% of cells | 1.39% of cells | r08 |
| outline | rectangle 1.5:1, 50% starting utilization | 153.8 x 101.5 um core, 1.515:1, 50.5% at the floorplan; die 158.1 x 105.8 um | r08 |
| placed cells | about 50,000 | 50,710, taps and fill aside; 58.5% utilization | r08 |
| latency | every result within 900 cycles of its frame start | 872 cycles (bench `test=workload`) | bench |
| engines, seeds per event | 6 to 8, seeds = 2 x engines | 6 engines, 12 results a frame | bench |
| pins | streams and seeds west, results east, ring north | as specified (`make check-floorplan`, `make measure-routed`) | r08 |
| layers | signals M2 to M7, power M8 and M9 | as specified (sign-off's `routing`) | r08 |
| static IR drop | <= 3% per rail, 3 mW per SRAM | 2.26% on VDD, 2.01% on VSS (sign-off) | r08 |
| power | (recorded) | 87.5 mW at the workload, of which 73.4 mW in the SRAMs | r08 |
| density table | cell area and each read port's slack from the routed database | 2,213 um2; every read port at +158.7 ps or better | r08 |

## Tests

`make check` is the test command that CI runs (`.ci/run`). It runs
`signoff run signoff/isolation_unit.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement (`make gpl`), `signoff run --early` on the
placed database, the reference model's own tests, and `scripts/check_floorplan.tcl`
on the placed database.

Other targets: `make place`, `make cts`, `make route`, `make eco`, `make finish`,
`make views`, `make signoff` (the whole flow to GDS and views, then the whole
`signoff` run and the project's own checks), `make check-views`, `make scan-sim`,
`make four-state-sim`, `make measure-placed`, `make measure-cts`,
`make measure-routed`, `make verify-faults`, `make drc-classes` (sign-off's
DRC markers by rule and by what they lie on, from its output in
`build/signoff/isolation_unit` and the final GDS and DEF) and
`make verify-drc-classes` (its planted faults).

## Tools

The project needs the machine's `signoff` command (its sign-off: only
SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3, GNU make, jq, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `build/`
holds every generated file.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the SRAM simulation model |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | Tcl flow, one script per stage, settings by stage |
| `scripts/` | scan shift simulation, four-state simulation, measurements, floorplan check, view check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | hand-off LEF, Liberty and SDC, written by `make views` |
| `runs/` | run table, run records and the layout picture |
| `tests/` | inputs for the project's own checks and their planted faults |

## Closed

- Specification, interface and design review table (`doc/`), with R15 found
  by gate-level simulation from a random start and fixed in the RTL.
- Reference model with 27 tests, seen to fail on a patched density rule.
- RTL at full size, six engines, frozen at commit 4e16ad4; testbench with ten
  runs; mutants 28 of 30 and 18 of 20 caught; line and branch coverage 100%.
- Constraints by mode, with every exception named and explained.
- Flow from synthesis to GDS and views with content-keyed stages: scan
  (nine chains), clock tree, routing on M2 to M7, an ECO stage for slew and
  timing on the routed database, fill, GDS, and views (LEF, Liberty at SS and
  FF for both modes, each written with one corner loaded, netlist, SPEF, and
  SDC for each mode and corner that sources no other file).
- The project's own checks on the final database: the scan shift simulation
  through every chain, the four-state simulation of the RTL and both netlists,
  the layout measurements, and the check of the committed views against the
  interface and the routed timing.

## Open items

- The placer does not follow the plan's arrangement of units (density table
  under the middle of the spine, engines in a row under it); timing closes
  without region constraints (`signoff/pending`, unit_arrangement). Runs r09
  to r11 (`runs/r09_arrangement.rst`, `runs/r11_slew_margin.rst`, commits up
  to 88e29b6 in the history, not in the tree) fenced every unit into its area
  for global placement. That layout routes clean with 15% more wire and 8 ps
  more setup slack at global route, but routing the ECO stage's few nets again
  stopped on scan enable pins without an access point and then at 23 to 92
  violations, so it has no sign-off. An SLVT swap of the two remaining slew
  misses' drivers did not mend them. Next: lower the engine row's
  utilization and buffer the large engine nets before routing.
- The timing views carry no on-chip variation, because `write_timing_model`
  does not apply the constraints' derates. The routed database needs up to
  23 ps more setup and hold at the data and scan inputs at SS (14 ps at FF) than the
  views state, and its outputs change up to 18 ps earlier. The integration
  notes list the margins by port group for the top level.
- The locked limits give a planned size of 100,000 cells, where the
  requirements estimate about 50,000 placed cells; the design places at
  50,710 (`signoff/pending`, planned_cells).
- Hold repair after the clock tree adds about 3,950 buffers, nearly all on
  scan shift paths at FF, which is 8% of the cells. The flow repairs hold to
  15 ps beyond sign-off's 8 ps uncertainty, also before the tree. In r08's
  database 3,459 scan inputs and 938 data inputs were below 15 ps after the
  tree, against 1,583 and 269 below 5 ps; repair only after the tree, to 8 ps,
  gave 2,067 to 2,626 buffers in runs r09 and r10. That change is not in the
  tree, because r10 then missed hold at an SRAM input at global route.
- The SRAM clock taps in `flow/cts.tcl` search the leaf buffers again for each
  SRAM after the previous SRAM's buffer was added, and that buffer counts as a
  leaf. In r08 every SRAM had a real leaf nearer than its neighbour's buffer,
  so the tree is right, but with the units fenced all eight SRAMs ended on one
  net at up to 364 ps. Commit dc3a9b2 in the history finds the leaves once.
- The DRC markers of classes that stock blocks also have rose from 15,237 in
  r06 to 28,291 in r08. Sign-off does not judge those classes. Most of the
  rise is the via stacks under the denser M5 straps, and the one added class
  (V6.M7.AUX.2) comes from the wider M7 straps, for which the kit has no bar
  via. The run record *DRC marker classes of run r08* sorts them by source and
  proposes M7 at 0.288 um and 8.1 um pitch and 1.0 um between the M8 and M9
  straps, tried on the grid alone with the static drop not yet measured.
- Four mutants survive. None of them changes a port in any cycle, so no test
  at the ports can catch them.
  - `seed_buffer.sv` line 131, the seed count comparison of `engine_present`
    stuck at 1. An engine whose slot holds no seed then runs a round. Its reads
    go only to the SRAM that serves it in that cycle, its density read port is
    its own, and the result stage never sends the sum of a slot beyond the seed
    count. The one specified effect is that the engine's clock gate opens in a
    round without a seed (*Specification of the isolation unit*, Clock gating).
    The bench cannot check that, because a bench must not reach inside the
    design and the synthesized netlist is flat.
  - `config_ring.sv` line 62, the reset value of `request_seen` inverted. The
    register is read only at the first `ring_clk` edge after a ring reset, when
    the valid bit of the holding register is still clear and a request cannot
    flip the load toggle. The mutant is equivalent to the design, but the
    sign-off check does not prove it.
  - `isolation_engine.sv` line 132, `valid_6` of engine 3 without its reset.
    It takes the cleared `valid_5` at the second reset cycle, inside the three
    cycles that *Interface of the isolation unit* (Resets) requires. Even a
    single reset cycle would only pass one stale step into the accumulator,
    and the first step of the next round overwrites it before any sum is sent.
  - `config_sync.sv` line 42, `toggle_seen` stuck at 0 in the edge detector.
    The core then copies the holding register in every cycle of an odd toggle
    instead of once. The holding register is stable between loads and its new
    value arrives within the two synchronizer cycles of the next toggle, so the
    copies are equal. After a core reset the copy then comes before the reload
    handshake, within the 150 cycles that the interface document allows.
