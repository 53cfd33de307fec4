# Depth-segmented isolation unit

`isolation_unit` is a hard macro for the endcap calorimeter trigger, built on
ASAP7 at 1.122 GHz. In every 504-cycle frame it takes one event of 1,536
trigger cells on two 64-bit streams, writes them into eight two-port 128x64
SRAMs, computes the lower-median pileup density of every layer group and ring,
and in the next frame tests up to twelve seeds of the event for isolation with
six engines, sending one 64-bit result per seed. A register ring on its own
50 MHz clock carries the cone and core radii and the two thresholds. The trigger
processor die carries six of these macros, one per phi wedge.

![placed layout, cells coloured by unit](runs/layout.png)

Layout after the clock tree (run r03, cells coloured by unit): SRAMs in dark grey along the
north edge, engines red, density table blue, median units green, seed buffer
purple, result stage orange.

**Status: not signed off.** The design is placed at the full clock, its
clock tree is built, and global routing has no overflow with setup and hold
met (run r04). Detailed routing, GDS, hand-off views and a whole `signoff` run
are open; see Open items below. The figures below come from commit ba796e0.

## Targets

Figures are from the runs named; `runs/runs.rst` has every run and its commit.
Paths through the SRAMs are timed with the kit's typical-only SRAM view and a
10% derate, so every figure that rests on them is an estimate, as is the
3 mW per SRAM of the power targets.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 0.891 ns, slack >= 0 | +58.8 ps after the clock tree, placement parasitics | r03 |
| hold at SS and FF | slack >= 0 | +14.7 ps at FF, +27.9 ps at SS, after the clock tree | r03 |
| uncertainty, OCV | 27 ps setup, 8 ps hold, 5% derate | in the constraints | |
| clock insertion delay at SS | <= 350 ps | flops 249 to 289 ps, SRAM clock pins 297 to 303 ps | r03 |
| SLVT share | <= 32% of cells | 1.4% of cells after the clock tree | r03 |
| outline | rectangle 1.5:1, 50% starting utilization | 153.8 x 101.5 um core, 1.515:1, 50.5% | r02 |
| placed cells | about 50,000 | 50,271 after the clock tree, taps aside | r03 |
| latency | every result within 900 cycles of its frame start | 872 cycles (bench `test=workload`) | bench |
| engines, seeds per event | 6 to 8, seeds = 2 x engines | 6 engines, 12 results a frame | bench |
| pins | streams and seeds west, results east, ring north | as specified (`make check-floorplan`) | r02 |
| layers | signals M2 to M7, power M8 and M9 | global route uses M2 to M7 only | r04 |
| static IR drop | <= 3% per rail, 3 mW per SRAM | not yet measured | |
| density table | cell area and each read port's slack from the routed database | 2,198 um2; ports +159 to +277 ps after the clock tree (routed figures open) | r03 |

## Tests

`make check` is the test command that CI runs (`.ci/run`). It runs
`signoff run signoff/isolation_unit.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement (`make gpl`), `signoff run --early` on the
placed database, the reference model's own tests, and `scripts/check_floorplan.tcl`
on the placed database.

Other targets: `make place`, `make cts`, `make route`, `make finish`,
`make views`, `make signoff` (the whole flow to GDS and views, then the whole
`signoff` run and the project's own checks), `make scan-sim`,
`make four-state-sim`, `make measure-placed`, `make measure-cts`,
`make measure-routed`, `make verify-faults`.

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
| `scripts/` | scan shift simulation, four-state simulation, measurements, floorplan check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/` | inputs for the project's own checks and their planted faults |

## Closed

- Specification, interface and design review table (`doc/`).
- Reference model with 27 tests, seen to fail on a patched density rule.
- RTL at full size, six engines; testbench with ten runs, all passing in
  `signoff --only lock,design,bench`; mutants 29 of 30 and 18 of 20 caught;
  line and branch coverage 100%.
- Constraints by mode, with every exception named and explained.
- Flow through placement and clock tree at 1.122 GHz, setup and hold met at
  placement.

## Open items

- Detailed routing, fill, GDS and hand-off views; the whole `signoff` run in
  both modes (`signoff/pending` lists each check with its reason). Detailed
  routing of run r04 had 2,384 violations left after its third pass, most of
  them rectangle-only markers on M4 and M5, and was still running when the
  session stopped.
- Static IR drop and the density table's routed figures need the routed
  database.
- The placer does not follow the plan's arrangement of units; timing closes
  without region constraints (run r03).
- Three mutants survive. None of them changes a port in any cycle, so no test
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
