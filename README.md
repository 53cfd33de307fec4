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

Final layout of run r13, cells coloured by unit: SRAMs in dark grey along the
north edge, engines red, density table blue, median units green, seed buffer
purple, result stage orange.

**Release 1.0: SIGNOFF PASS in run r13.** Release 1.0 is the flow and views of
commit 1739610 (the flow of 6be1c91 and the views that its build wrote). A
clean clone with an empty build folder ran `make signoff THREADS=8` to GDS
and views (restarted twice on the way, reusing unchanged stages), and on that build `signoff run signoff/isolation_unit.toml` gave
SIGNOFF PASS in both modes at SS, TT and FF with `--record` (30 checks
passed; frozen, antenna, levels and record not applicable), and again with
`--release` (31 checks, the record among them). The project's own checks pass on the final database. Nothing is
pending in `signoff/pending`. The RTL is frozen at commit 4e16ad4.
`runs/r13_closure.rst` has the run record, `runs/release_1.0.rst` the release
record with the views' checksums, and `runs/runs.rst` every run.

## Targets

Figures are from run r13 unless the row says otherwise. Paths through the
SRAMs are timed with the kit's typical-only SRAM view and a 10% derate, so
every figure that rests on them is an estimate, as are the power and the IR
drop, which include 3 mW per SRAM on top of its Liberty view.

| target | specification | measured |
|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 0.891 ns, slack >= 0 | +52.5 ps in `func`, +714.9 ps in `shift` (sign-off, extracted) |
| hold at SS, TT and FF | slack >= 0 | +21.4 ps at SS, +10.5 ps at TT, +4.0 ps at FF (sign-off) |
| uncertainty, OCV | 27 ps setup, 8 ps hold, 5% derate | in the constraints, checked by sign-off's `sdc` |
| clock insertion delay at SS | <= 350 ps | flops 243 to 282 ps, SRAM clock pins 285 to 305 ps (`make measure-routed`) |
| SLVT share | <= 32% of cells | 1.49% of cells |
| outline | rectangle 1.5:1, 50% starting utilization; die area at most 16,900 um2 | 153.8 x 101.5 um core, 1.515:1, 50.5% at the floorplan; die 158.1 x 105.8 um, 16,735 um2 |
| placed cells | about 50,000 | 47,381, taps and fill aside, of which 974 hold buffers; 56.3% utilization |
| latency | every result within 900 cycles of its frame start | 872 cycles (bench `test=workload`) |
| engines, seeds per event | 6 to 8, seeds = 2 x engines | 6 engines, 12 results a frame |
| pins | streams and seeds west, results east, ring north | as specified (`make check-floorplan`, `make measure-routed`, `make check-views`) |
| layers | signals M2 to M7, power M8 and M9 | as specified (sign-off's `routing`) |
| static IR drop | <= 3% per rail, 3 mW per SRAM | 1.61% on VDD, 1.84% on VSS (sign-off, TT, 0.7 V) |
| power | (recorded) | 87.4 mW at the workload (sign-off, TT), of which 73.4 mW in the SRAMs |
| density table | cell area and each read port's slack from the routed database | 2,091 um2; every read port at +110.0 ps or better, with no exception |

## Hand-off views

`views/` holds the views that integration uses, written by `make views` from
the final database and checked by sign-off against a rebuild (`[[rebuilt]]`):
the abstract `isolation_unit.lef`, Liberty at SS and FF
(`isolation_unit_ss.lib`, `isolation_unit_ff.lib`, each written with one
corner loaded, with the arcs of both modes), an SDC for each mode and corner
that sources no other file, and the limits the block is signed off against.
The GDS, netlist and SPEF stay in the build; the release record gives their
sizes and checksums. `make check-views` checks the views against the pin table
of *Interface of the isolation unit* and against the routed database's own
port timing. `doc/integration.rst` is written for the die that places the six
copies.

## Tests

`make check` is the test command that CI runs (`.ci/run`). It runs
`signoff run signoff/isolation_unit.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement (`make gpl`), `signoff run --early` on the
placed database, the reference model's own tests, and `scripts/check_floorplan.tcl`
on the placed database.

Other targets: `make place`, `make cts`, `make route`, `make eco`, `make finish`,
`make views` (writes the views into `views/`), `make signoff` (the whole flow to GDS and views, then the whole
`signoff` run and the project's own checks; `SIGNOFF_ARGS=--release` for a release), `make check-views`, `make scan-sim`,
`make four-state-sim`, `make measure-placed`, `make measure-cts`,
`make measure-routed`, `make hold-gap` (hold slack at global route against the extracted figure), `make verify-faults`, `make drc-classes` (sign-off's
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
- Closure at the causes (run r13). The chains are stitched again after the
  clock tree by leaf buffer, and hold is repaired after the tree, at global
  route with the 7 ps by which its estimate can miss the extraction, and in
  the ECO stage to 4 ps: 974 hold buffers where r08 had 4,395. The largest
  nets are buffered at placement (fanout bound 64) and global route (slew to
  30% below the limit), so the ECO stage had no slew to repair. The SRAM
  clock taps find their leaves once. The ECO stage locks unchanged cells and
  converged in four passes (20, 1, 1 and 0 violations).
- The floorplan as built: timing-driven placement inside the frame of macros,
  pins and grid. The fenced arrangement of runs r09 to r11 is withdrawn
  (*Specification of the isolation unit*, Floorplan).
- DRC marker classes by source (`make drc-classes`). The class that the wide
  M7 straps added (V6.M7.AUX.2) and the M8 and M9 strap spacing markers are
  gone with M7 at 0.288 um and 8.1 um and 1.0 um between the M8 and M9
  straps: 25,700 markers in 14 rules in r13, against 28,291 in 17 in r08.

## Open items

- The timing views carry no on-chip variation, because `write_timing_model`
  does not apply the constraints' derates. The routed database needs up to
  23 ps more setup and hold at the data and scan inputs at SS (14 ps at FF)
  than the views state, and its outputs change up to 18 ps earlier. The
  integration notes list the margins by port group for the top level.
- Most of the 815 functional hold buffers lie between a density table
  `shadow` entry and its `active` copy, which hang below two different clock
  gates and so sit on different leaf buffers. That is the floor of the hold
  repair without a change to the tree.
- Sign-off does not judge the 25,700 DRC markers of classes that stock blocks
  also break. In r13, 15% lie inside the kit's cells, 75% on the grid's via
  stacks, whose cuts the deck wants exactly as wide as the metal above and
  which it flags at every cut of some via layers, and 10% on routed wires,
  where the router works to the technology LEF, which lacks those rules
  (`runs/r13_closure.rst`).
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
