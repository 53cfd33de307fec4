# Depth-segmented isolation unit

`isolation_unit` is a hard macro for the endcap calorimeter trigger, built on
ASAP7 at 1.122 GHz. In every 504-cycle frame it takes one event of 1,536
trigger cells on two 64-bit streams, writes them into eight two-port 128x64
SRAMs, computes the lower-median pileup density of every layer group and ring,
and in the next frame tests up to twelve seeds of the event for isolation with
six engines, sending one 64-bit result per seed. A register ring on its own
50 MHz clock carries the cone and core radii and the two thresholds. The trigger
processor die carries six of these macros, one per phi wedge.

![routed layout of release 2.0, cells coloured by unit](runs/release_2.0_layout.png)

Final layout of run r15 (release 2.0), drawn by `flow/unit_map.py`: SRAMs in
dark grey along the north edge, engines red, density table blue, median units
green, seed buffer purple, result stage orange, and the 34 spare clusters in
magenta. The layout of release 1.0 (run r13) is `runs/layout.png`. The
picture of the release 1.1 ECO is kept at commit 6f92a0e with its generator.

![release 2.1: the spares in use and the ECO's wiring](runs/release_2.1_layout.png)

Release 2.1 (run r16), drawn by `make eco-map` (`scripts/eco_map.py`): the
whole die on the left and the change on the right, with the 18 spares in use
green, the three rewired flops blue, the unused spares magenta and the
change's wiring by layer (M2 orange, M3 red, M4 purple, M5 teal).

## Releases

| release | commit | run | build and sign-off | what changed | sign-off |
|---|---|---|---|---|---|---|
| 1.0 | 1739610 | r13 | `make signoff THREADS=8 SIGNOFF_ARGS=--release` from a clean checkout | first release: the flow of 6be1c91, RTL frozen at 4e16ad4, views in `views/` | SIGNOFF PASS, `signoff/isolation_unit.toml`, `--record` and `--release` |
| 1.1 | 6f92a0e | r14 | `make signoff THREADS=8 SIGNOFF_ARGS=--release` from a clean checkout, which builds and signs off 1.0 and then the ECO | the pass-bit rule as an ECO on the routed database of 1.0, views with derates in `eco/views/` | SIGNOFF PASS, `signoff/isolation_unit_eco.toml` with `[frozen]`, `--record` and `--release` |
| 2.0 | 1138cd6 | r15 | `make signoff THREADS=8 SIGNOFF_ARGS=--release` from a clean checkout | a new base layout of the RTL with the pass-bit rule of 1.1, on the die, pins and SRAM places of 1.1, with 544 spare cells for metal-only changes; views with derates in `views/` | SIGNOFF PASS, `signoff/isolation_unit.toml` with `[frozen]` on the frame of 1.1, `--record` and `--release` |
| 2.1 | 86856c5 | r16 | `make signoff THREADS=8 SIGNOFF_ARGS=--release` from a clean checkout, which builds and signs off 2.0 and then the ECO | the zero-energy rule as a metal-only ECO from 18 spares of 2.0, views with derates in `eco/views/`, LEF byte-identical to 2.0's | SIGNOFF PASS, `signoff/isolation_unit_eco.toml` with `[frozen]` on the 2.0 database, `--record` and `--release` |

Release 1.1 changes one rule of the function. When `stream_error` (bit 61 of a
result) is set, `absolute_pass`, `relative_pass` and `isolated` are 0, so a
seed of a broken event is never reported isolated (*Interface of the isolation
unit*, Frames). Release 1.0 leaves those bits unspecified. In release 1.1 the
RTL and flow of 1.0 are unchanged, and `make` there rebuilds the netlist and
views of 1.0 to the checksums of the 1.0 release record, and its GDS and SPEF
to the same content with the dates left out. The change of one line in the
result stage is a patch that `make eco-sources` applies to a copy in
`build/eco/`, and an ECO script adds an inverter and three AND gates beside
the pass-bit registers of the 1.0 database. It moves, resizes or removes no
cell, and reroutes 8 nets. The Liberty views of 1.1 carry the constraints' 5%
derates in their setup and hold arcs, which those of 1.0 lack. The release
build of 1.1 was a clean clone that ran `make views THREADS=8` at 0b7febf and
then the command of the table, reusing the stages of 1.0 by content
(`runs/release_1.1.rst`).

On main the rule is part of the RTL since commit 197ced2. The ECO with its
patch, script, configuration and views fits only the routed database of 1.0
and would apply the change a second time, so it was taken off main and stays
at 6f92a0e.

Release 2.0 is the next base layout, built from the start by the flow on main
and signed off by the one configuration `signoff/isolation_unit.toml`. It
drops into the die in place of 1.1. The floorplan reads the die, the rows,
every signal pin shape and the eight SRAM places from
`floorplan/isolation_unit_frame.def`, which `make frame` wrote from the final
database of 1.1, and sign-off's `frozen` check holds pins, pin order, outline
and SRAM places to that frame. Its LEF is byte-identical to that of 1.1. After
the placement stage's tie repair, 34 clusters of 16 LVT spare cells (two scan
flops and fourteen gates, every input on the cluster's own tie cell, every
output open) are placed on a 6 by 5 grid under the SRAM row and in the four
SRAM channels, and fixed. The flow and the project's checks set the 544
`spare_*` cells aside by name and hold their number. Setup and hold repair aim
above the goals of +47.5 and +4 ps from the clock tree on.

Release 2.1 changes one rule of the function in the metal layers alone. From
2.1 `relative_pass` (bit 21) is 0 when the seed's cluster energy is 0, and
`isolated` follows (*Interface of the isolation unit*, Pass bits). The RTL,
bench, model and `design.json` of 2.1 are `eco/energy_zero.patch`, which
`make eco-sources` applies to a copy in `build/eco/`, so main's RTL stays
that of 2.0. The ECO (`mk/eco.mk`) applies the committed mapping
`eco/energy_zero_spares.tsv` to the final database of 2.0: 18 spares become a
16-input zero detect, the register `energy_zero_4` (a spare scan flop spliced
into chain 7 on the clock leaf of its neighbours) and two AND gates in front
of the result flops of bits 21 and 22. The 42 changed nets are routed on M2
to M5 in a session of their own, in which every other net is held as special
wiring, and copied into the database. No cell is added, removed, moved or
resized, and M6 to M9 keep every shape of 2.0 (sign-off's `frozen`). Five
keep-outs on M3 (`eco/route_keepouts.tsv`) cover corners that the router left
too close to held wiring (`runs/r16_eco_spares.rst`).

`runs/release_1.0.rst`, `runs/release_1.1.rst`, `runs/release_2.0.rst` and
`runs/release_2.1.rst` are the release records with the checksums of the
views, `runs/r13_closure.rst`, `runs/r14_eco.rst`, `runs/r15_spares.rst` and
`runs/r16_eco_spares.rst` the run records, and `runs/runs.rst` lists every
run. Nothing is pending in `signoff/pending`.

## Targets

Figures of release 2.1 are those of run r16, from sign-off and the
project's checks on the release build (`runs/release_2.1.rst`). Figures of
releases 1.0 and 1.1 are sign-off's on run r14 (release 1.1)
unless the row says otherwise. Where run r13 (release 1.0) differs, its
figure is given in parentheses. Figures of release 2.0 are those of run r15,
from sign-off on the build of commit 05e8811 and the project's checks on it,
which the release build repeated (`runs/release_2.0.rst`). Paths
through the SRAMs are timed with the kit's typical-only SRAM view and a 10%
derate, so every figure that rests on them is an estimate, as are the power
and the IR drop, which include 3 mW per SRAM on top of its Liberty view.

| target | specification | releases 1.0 and 1.1 | release 2.0 | release 2.1 |
|---|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 0.891 ns, slack >= 0; the ECO of 1.1 at least +47.5 ps | +52.3 ps (+52.5) in `func`, +714.9 ps in `shift` (sign-off, extracted) | +62.7 ps in `func`, +694.9 ps in `shift` (sign-off); at TT +204.2 and +751.7, at FF +258.2 and +783.3 ps | +62.7 ps in `func`, +694.9 ps in `shift`; at TT +203.0 and +751.7, at FF +258.1 and +783.3 ps (sign-off); into `result_data[21]` and `[22]` +287.2 and +195.0 ps (`eco/timing.tcl`) |
| hold at SS, TT and FF | slack >= 0; the ECO of 1.1 at least +4.0 ps | +21.4 ps at SS, +10.5 ps at TT, +4.0 ps at FF (+4.009 ps; sign-off) | +24.8 ps at SS, +14.9 ps at TT, +8.1 ps at FF, the same in both modes (sign-off) | +23.0 ps at SS, +14.9 ps at TT, +8.1 ps at FF, the same in both modes (sign-off); the two new shift links +16.6 and +27.2 ps at FF |
| uncertainty, OCV | 27 ps setup, 8 ps hold, 5% derate | in the constraints, checked by sign-off's `sdc` | in the constraints, checked by sign-off's `sdc` | in the constraints, checked by sign-off's `sdc` |
| clock insertion delay at SS | <= 350 ps | flops 243 to 282 ps, SRAM clock pins 285 to 305 ps (`make measure-routed`) | flops 243 to 280 ps, SRAM clock pins 287 to 296 ps (`make measure-routed`) | flops 243 to 280 ps, the spare flop included, SRAM clock pins 287 to 296 ps (`make measure-routed` in the copy) |
| SLVT share | <= 32% of cells | 1.49% of cells | 1.51% of cells | 1.51% of cells |
| outline | rectangle 1.5:1, 50% starting utilization; die area at most 16,900 um2 | 153.8 x 101.5 um core, 1.515:1, 50.5% at the floorplan; die 158.1 x 105.8 um, 16,735 um2 | the frame of 1.1: core 153.8 x 101.5 um, 1.515:1, 50.5% at the floorplan; die 158.1 x 105.8 um, 16,735 um2 (sign-off's `frozen` and goals) | that of 2.0 (sign-off's `frozen` on the 2.0 database) |
| placed cells | about 50,000 | 47,385 (47,381), taps and fill aside, of which 974 hold buffers; 56.3% utilization | 48,275, taps and fill aside, of which 544 spares and 1,303 hold buffers; 57.0% utilization with taps | those of 2.0: 48,275, of which 544 spares, 18 of them in use |
| latency | every result within 900 cycles of its frame start | 872 cycles (bench `test=workload`) | 872 cycles (bench `test=workload`) | 872 cycles (bench `test=workload` on the patched RTL) |
| engines, seeds per event | 6 to 8, seeds = 2 x engines | 6 engines, 12 results a frame | 6 engines, 12 results a frame (bench) | 6 engines, 12 results a frame (bench) |
| pins | streams and seeds west, results east, ring north | as specified (`make check-floorplan`, `make measure-routed`, `make check-views`) | those of 1.1, LEF byte-identical (`make check-floorplan-routed`, `make check-views`, sign-off's `frozen`) | those of 2.0, LEF byte-identical (sign-off's `frozen`, `make check-views`) |
| layers | signals M2 to M7, power M8 and M9 | as specified (sign-off's `routing`) | as specified (sign-off's `routing`) | the change on M2 to M5; V5 to V9 and M6 to M9 unchanged (sign-off's `frozen`) |
| static IR drop | <= 3% per rail, 3 mW per SRAM | 1.61% on VDD, 1.84% on VSS (sign-off, TT, 0.7 V) | 1.61% on VDD, 1.83% on VSS (sign-off, TT, 0.7 V) | 1.61% on VDD, 1.83% on VSS (sign-off, TT, 0.7 V) |
| power | (recorded) | 87.4 mW at the workload (sign-off, TT), of which 73.4 mW in the SRAMs | 87.5 mW at the workload (sign-off, TT), of which 73.4 mW in the SRAMs | 87.5 mW at the workload (sign-off, TT) |
| density table | cell area and each read port's slack from the routed database | 2,091 um2; every read port at +110.0 ps or better, with no exception | 2,103 um2; every read port at +202.1 ps or better, with no exception | unchanged cells; every read port at +202.1 ps or better |
| ECO of release 1.1 | no cell moved, at most 100 added, at most 2% of the nets rerouted | none moved, resized or removed, 4 added, 8 of 47,923 nets rerouted (sign-off's `frozen`) | no ECO | ECO of 2.1: none added, removed, moved or resized, 42 nets rerouted (sign-off's goals, at most 0 and 100) |
| timing views | setup and hold arcs with OCV (release 1.1) | derates in every setup and hold arc of `eco/views/` at 6f92a0e, clock-to-output without (`make check-views-eco`) | derates in every setup and hold arc of `views/`, clock-to-output without (`make check-views`) | derates in every setup and hold arc of `eco/views/`, clock-to-output without (`make check-views` in the copy) |
| spare cells | from release 2.0, 34 clusters of 16, inputs tied, outputs open | none | 544 spares and 34 tie cells; every type within 35.5 um of every standard cell, 99% within 25.6 um (`make spare-report`) | 18 in use, 526 tied and open; every type within 44.5 um (AND2), 38.2 um (NAND2, NOR2) or 35.5 um (the rest) of every standard cell (`make spare-report` with the mapping) |
| margins | from release 1.1, setup at SS at least +47.5 ps, hold at least +4.0 ps | +52.3 and +4.009 ps (goals of the ECO configuration) | +62.7 and +8.1 ps (goals of `signoff/isolation_unit.toml`) | +62.7 and +8.1 ps (goals of `signoff/isolation_unit_eco.toml`) |
| wire length, DRC markers | recorded; no class beyond a stock block's | 304,109 um; 25,700 stock markers in 14 rules (r13) | 304,401 um; 25,668 stock markers in 15 rules, `GATE.S.1` (11) new in the list (`make drc-classes`) | 304,769 um; 25,668 stock markers in 15 rules in the default windows, none outside the stock list there or in 32 further draws, which checked 8 of the 9 windows that hold the change (`runs/r16_eco_spares.rst`) |

## Hand-off views

`views/` holds the views of release 2.0, written by `make views` from the
final database and checked by sign-off against a rebuild (`[[rebuilt]]`):
the abstract `isolation_unit.lef`, byte-identical to that of release 1.1,
Liberty at SS and FF (`isolation_unit_ss.lib`, `isolation_unit_ff.lib`, each
written with one corner loaded, with the arcs of both modes), an SDC for each
mode and corner that sources no other file, and the limits the block is
signed off against. `make views` writes the views without derates into
`build/isolation_unit/raw_views/` and then adds the constraints' derates to
every setup and hold arc of the Liberty files, as for release 1.1. The views
of release 1.0 and 1.1 are committed at their release commits (`views/` at
1739610, `eco/views/` at 6f92a0e). The GDS, netlist and SPEF stay in the
build, and the release records give their sizes and checksums, for the GDS
and SPEF with their write dates left out (`scripts/undated.py`). `make
check-views` checks the views in `views/` against the pin table of
*Interface of the isolation unit* and against the routed database's own port
timing with the derates, and `make verify-view-faults` plants the SS Liberty
without derates and expects it to fail. `doc/integration.rst` is written for
the die that places the six copies. Its section Release 2.0 says where the
spare cells are and how a metal-only change finds them, and its section
Release 2.1 gives the views, masks, spares and scan chain that 2.1 changes.
`eco/views/` holds the views of release 2.1, written by `make eco-views` from
the ECO database with the derates and checked by the 2.1 configuration's
`[[rebuilt]]` entries; its LEF is byte-identical to that of 2.0.

## Tests

`make check` is the test command that CI runs (`.ci/run`). It runs
`signoff run signoff/isolation_unit.toml --only lock,design,bench,mutants,coverage`
into `build/signoff/isolation_unit_check`, the same for release 2.1 with
`signoff/isolation_unit_eco.toml` on the patched copy in `build/eco/`, the
flow through global placement (`make gpl`), `signoff run --early` on the
placed database, the reference model's own tests on main and on the patched
copy, and `scripts/check_floorplan.tcl` on the placed database. The sign-off
runs use `THREADS` cores.

The `[[fault]]` entries of the configuration are judged by sign-off's
`faults` check, which `make check` does not run. The two faults on the
pass-bit line of the result stage need only the sources and are caught by the
bench. `pin_on_wrong_edge` needs the placed database, and the three view
faults need the final database and its SPEF.

Release 2.1: `make eco-sources` (the patched copy), `make eco-synth`,
`make eco-layout` (the mapping, the route and the timing of both releases),
`make eco-finish`, `make eco-views` (writes `eco/views/`), `make signoff-eco`
(sign-off of 2.1 and the project's checks in the copy with the mapping, which
`make signoff` runs after 2.0) and `make eco-map` (the picture).

Other targets: `make place`, `make cts`, `make route`, `make eco` (the
timing repair stage on the routed database), `make finish`,
`make views` (writes the views into `views/`), `make signoff` (the whole flow to GDS and views, then the whole
`signoff` run and the project's own checks; `SIGNOFF_ARGS=--release` for a release), `make check-views`, `make scan-sim`,
`make four-state-sim`, `make measure-placed`, `make measure-cts`,
`make measure-routed`, `make hold-gap` (hold slack at global route against the extracted figure), `make verify-faults`, `make drc-classes` (sign-off's
DRC markers by rule and by what they lie on, from its output in
`build/signoff/isolation_unit` and the final GDS and DEF) and
`make verify-drc-classes` (its planted faults), `make spare-report` (every spare
cell of the final database, or of `SPARE_DB=`, with its place and the nets on its
pins, the largest and 99th-percentile distance from the standard cells to the
nearest cluster of each type, and the rules of the clusters, in
`build/isolation_unit/reports/spare_report.txt`) and `make spare-faults` (the
report on the same database and on eleven bad copies of it, each of which must
fail with its own line).

The spare cells (`spare_*`, inserted at the placement stage) are unclocked and
on no scan chain by design. The floorplan check, the layout measurements and
the scan shift simulation set them aside by name and fail if their number
differs from `spares(count)` in `flow/settings.tcl`, or if any other
flip-flop is unclocked or off a chain. A database from before the placement
stage holds no spares and must be checked with `SPARES_EXPECTED=0`, which
`make check-floorplan` sets for the global-placement database.
`make verify-spare-faults` (part of `make verify-faults`) adds an SDFHx1 named
`planted_flop` with its clock tied low to a copy of the newest database with a
clock tree, renames one spare in another copy, and expects each of the three
scripts to fail on both.

A metal-only change that takes spares into use lists them in a mapping file,
which `SPARE_MAP=` gives to `make spare-report`, `make check-floorplan-routed`,
the measurements, `make scan-sim` and `make verify-faults` (for release 2.1,
`SPARE_MAP=eco/energy_zero_spares.tsv`). Left empty, as for release 2.0, every
spare must still be tied and open. The file is tab-separated, with comment
lines that begin with `#` and two kinds of lines:

| line | fields |
| --- | --- |
| `spare` | instance, role, and every signal pin as `PIN=NET`, separated by single spaces |
| `rewire` | instance of a working cell, pin, old net, new net |

Names are those of the database. A line of another form, or a file that
cannot be read, fails every script that reads it. With a mapping, the spare
report requires each mapped spare to have exactly its listed nets and each
rewired pin to be on its new net, allows on a new net (`eco_*`) only the pins
that the mapping puts there, fails any other spare that is off its tie net, lists the used spares by cluster, and measures the distances to the
nearest cluster that still holds an unused spare of each type. The floorplan
check, the measurements and the scan shift simulation take the mapped spares
out of the set-aside, so a used spare flop must be clocked and on a chain of
the change's chain report, while the count of cells named `spare_*` stays
`spares(count)`. `make spare-faults-eco` plants five bad copies of the
database, three bad mappings and a missing one, and `make verify-spare-faults-eco` gives the
floorplan check, the measurements and the scan shift simulation a mapping
that names the unused flop beside the used one and a chain report without the
used flop. `make verify-faults` runs both when `SPARE_MAP` is set.

## Tools

The project needs the machine's `signoff` command (its sign-off: only
SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module, Python 3, GNU make, jq, GNU
patch for the fault patches in `tests/faults/`, and the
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
| `views/` | hand-off LEF, Liberty and SDC of release 2.0, written by `make views` |
| `eco/` | release 2.1: the patch, the spare mapping, the ECO scripts, the route keep-outs and the views of 2.1 |
| `floorplan/` | the frame of release 1.1 that the floorplan reads, written by `make frame` (`scripts/write_frame.tcl`) |
| `runs/` | run table, run records and the layout pictures |
| `tests/` | inputs for the project's own checks and their planted faults |

## Closed

- Specification, interface and design review table (`doc/`), with R15 found
  by gate-level simulation from a random start and fixed in the RTL.
- Reference model with 28 tests, seen to fail on a patched density rule, and
  its test of the pass-bit rule seen to fail under the rule of release 1.0.
- RTL at full size, six engines, frozen for release 1.0 at commit 4e16ad4 and
  changed since only by the pass-bit rule (197ced2); testbench with eleven
  runs; mutants 28 of 30 and 18 of 20 caught, line and branch coverage 100%
  (461 lines, 174 branches), in `make check` at commit c118192.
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

- Release 1.1 (run r14): the pass-bit rule of *Interface of the isolation
  unit* (Frames) as a patch to a copy of the sources, with a bench run that
  fails on the release 1.0 RTL (`BENCH FAIL cycle 1717: result of event 2 seed
  0 ... differs in 0000000000700000`), a model test, and two faults on the
  changed line. The ECO on the routed database of 1.0 added 4 cells, moved,
  resized and removed none, and rerouted 8 nets, in 17 minutes against 83 for
  the full build. Both releases rebuild and pass sign-off from one clean
  `make signoff` at 6f92a0e. There `make check` ran the ECO configuration's
  function checks too, and passed on a clean clone in 15.5 and 19.3 minutes,
  each with a sign-off run beside it.
- The ECO is off main. The pass-bit rule is in `rtl/result_stage.sv`, and its
  two faults are `[[fault]]` entries of `signoff/isolation_unit.toml`, both
  caught by the bench run `stream_errors`. `make check THREADS=4` passed its
  5 steps from an empty build folder in 17.8 minutes at commit c118192, of
  which 8.1 minutes were global placement.
- Release 2.0 (run r15): a new base layout of the RTL on main on the frame of
  release 1.1, with 34 spare clusters. Sign-off passed every check on the
  build of commit 05e8811, with `frozen` at 0 changes to pins, pin order,
  outline and SRAM places against the frame, and the goals met with room
  (setup +62.7 ps at SS, hold +8.1 ps at FF). The scan shift simulation, the
  four-state simulation, the measurements, the view check with derates, the
  spare report and the floorplan check on the routed database passed, and
  each has a planted fault that it catches (`make verify-faults`,
  `make spare-faults`). The release build from a clean clone is
  `runs/release_2.0.rst`. `.ci/run` on a clean clone of commit 22c9580 with
  an empty `HOME` passed `make check` (5 steps) in 829 s, with a release
  build running beside it.

- Release 2.1 (run r16): the zero-energy rule as a patch with a bench run
  (`zero_energy`) that fails on the 2.0 RTL, model tests, and two faults of
  the changed lines, all caught; coverage 100% and mutants 28 of 30 and 18 of
  20 on the patched RTL. The ECO took 18 spares into use and changed no cell
  or base layer; sign-off's `frozen` found 0 changes in base layers,
  placement, pins, pin order, outline, ports, clock tree (the spare flop
  excepted) and V5 to V9, M6 to M9 and Pad, with 42 nets rerouted. The scan
  shift simulation passed with the spare flop in chain 7, and the spare
  report, floorplan check and measurements take it out of the set-aside by
  the mapping. Each has planted faults that it catches
  (`make spare-faults-eco`, `make verify-spare-faults-eco`). `.ci/run` on a
  clean clone of commit 86856c5 with an empty `HOME` passed `make check`
  (7 steps, the function checks of 2.1 on the patched copy included) in
  712 s, with the release sign-off of 2.1 running beside it.

## Open items

- The ECO route holds other nets as special wiring, against which the router
  does not keep the corner spacing of M3. Five keep-outs found from
  sign-off's `routing` markers over two routes stand in; a later change can
  need others (`runs/r16_eco_spares.rst`).
- Sign-off's DRC draws 36 of 176 windows. Thirty-two further draws of release 2.1
  checked 8 of the 9 windows that hold the change's wiring, without a marker
  outside the stock list; window (15,0) on the south edge was never drawn
  (`runs/r16_drc_windows.txt`).
- Sign-off's hold at SS of release 2.1 is +23.0 ps against +24.8 ps in 2.0,
  on the path from `scan_in[7]` to the first flop of chain 7, far from the
  change. The cause was not traced. Every other slack is within 0.1 ps of
  2.0's.
- In the bench run `zero_energy`, the one seed with zero energy and a sum
  above 0 in each event sits last in its round, and no seed with nonzero
  energy there has a sum above 0.
- A second draw of mutants (`--seed 2`) on the patched RTL caught 25 of 30
  over all modules, under the bar of 26; its eight survivors lie in code that
  2.1 does not change, and they have no better test yet. The draw of record
  (28 of 30, 18 of 20) passes.
- The spare report checks the mapped connections, not that the 18 gates
  compute the zero detect; equivalence (sign-off's `equiv` and `rtl`) covers
  the function. `eco/edit.py` reads the mapping with a looser parser than the
  project's checks, so a file that the edit accepts can still fail them.
- The scan shift simulation drives `clk` and `ring_clk` in phase, so a spare
  flop on the wrong one of the two would still shift; only the floorplan
  check's trace of each chain's clock catches that.
- In the patched copy, `make verify-faults` cannot plant its `measure_clock`
  fault, which needs the global-placement database that only the 2.0 build
  holds; that fault is caught on the 2.0 build.

- The Liberty views of release 1.0 carry no on-chip variation, because
  `write_timing_model` does not apply the constraints' derates. The views of
  releases 1.1 and 2.0 carry the derates in their setup and hold arcs. Their
  clock-to-output arcs cannot, since one table serves the top's setup and
  hold, so the output rows of the margin table in the integration notes still
  apply. Each addition is exact at no transition on the pins and grows by up
  to 1.8 ps at SS at 80 ps (measured on release 1.0's database).
- The derate step and the derated view check compute the routed figure of an
  arc by one definition in two scripts, so the check holds the tables to the
  database but does not test that definition on its own. Without the derates
  it agrees with `write_timing_model` within 0.01 ps.
- Sign-off's mutant draw does not reach the line that release 1.1 changed, so
  two `[[fault]]` entries of `signoff/isolation_unit.toml` (the `stream_error`
  term stuck at 0, and dropped from `relative_pass`) stand in for it. Both are
  caught by the bench.
- Release 2.0 repairs hold above the goal at every stage, which costs 1,303
  hold buffers against 974 in r13 (`runs/r15_spares.rst`).
- The farthest standard cells lie 35.5 um from a spare cluster, on the north
  edge in the gaps between SRAM pairs, where the grid places none.
- The project's scripts know the spares by name alone. A working flop named
  `spare_*` would be set aside unless the count then differed, and nothing
  but the spare report (and, with `SPARE_MAP` set, the floorplan check) checks
  that the spare flops' clocks are tied.
- The flow's own check of the constraints takes every `spare_*` flop as
  unclocked, so it fails on the release 2.1 database, whose spare flop
  `spare_c05_SDFHx1_0` is clocked. `make verify-faults` with `SPARE_MAP` set
  therefore skips its two planted flow setup faults and says so.
- A database from before the placement stage holds no spares, so the
  floorplan check, the measurements and the scan simulation need
  `SPARES_EXPECTED=0` there.
- In r13 most of the 815 functional hold buffers lay between a density table
  `shadow` entry and its `active` copy, which hang below two different clock
  gates and so sit on different leaf buffers. The worst hold path of r15 at
  FF is such a pair again, but its 1,120 functional hold buffers were not
  sorted by cause.
- Sign-off does not judge the 25,668 DRC markers of classes that stock blocks
  also break (r15), and its deck ran on 36 of the 176 windows, which leave out
  most spare clusters. In r13, 15% lie inside the kit's cells, 75% on the grid's via
  stacks, whose cuts the deck wants exactly as wide as the metal above and
  which it flags at every cut of some via layers, and 10% on routed wires,
  where the router works to the technology LEF, which lacks those rules
  (`runs/r13_closure.rst`).
- Four mutants survive, the same four on release 1.0 and on main. None of
  them changes a port in any cycle, so no test at the ports can catch them.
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
