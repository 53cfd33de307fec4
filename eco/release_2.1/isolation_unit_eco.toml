include = "signoff/isolation_unit.common.toml"
design = "build/eco.json"

# release 2.1, a metal-only ECO on the routed database of release 2.0; make
# eco-sources writes the patched copy that eco.json names
[files]
synth = "build/eco/build/isolation_unit/1_synth.v"
odb = "build/eco/build/isolation_unit/6_final.odb"
gds = "build/eco/build/isolation_unit/6_final.gds"

# the spare flop joins the tree and a chain, so it is the one sink that changes
[frozen]
start = "build/isolation_unit/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_c05_SDFHx1_0"]
reason = "release 2.1 takes spares of 2.0 into use in the metal layers alone; its new register is a spare flop, which gains a clock leaf as the tree's one new sink, and the change routes on M2 to M5 only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the change connects about 40 nets
[[goal]]
figure = "nets_rerouted"
max = 100

# the block's own margins, as for 2.0
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0475

[[goal]]
figure = "hold_slack_ns"
min = 0.004

# hand-off views of 2.1, written by make eco-views from the ECO database
[[rebuilt]]
committed = "eco/views/isolation_unit.lef"
built = "build/eco/build/isolation_unit/views/isolation_unit.lef"

[[rebuilt]]
committed = "eco/views/isolation_unit_ss.lib"
built = "build/eco/build/isolation_unit/views/isolation_unit_ss.lib"

[[rebuilt]]
committed = "eco/views/isolation_unit_ff.lib"
built = "build/eco/build/isolation_unit/views/isolation_unit_ff.lib"

[[rebuilt]]
committed = "eco/views/isolation_unit_func_ss.sdc"
built = "build/eco/build/isolation_unit/views/isolation_unit_func_ss.sdc"

[[rebuilt]]
committed = "eco/views/isolation_unit_func_ff.sdc"
built = "build/eco/build/isolation_unit/views/isolation_unit_func_ff.sdc"

[[rebuilt]]
committed = "eco/views/isolation_unit_shift_ss.sdc"
built = "build/eco/build/isolation_unit/views/isolation_unit_shift_ss.sdc"

[[rebuilt]]
committed = "eco/views/isolation_unit_shift_ff.sdc"
built = "build/eco/build/isolation_unit/views/isolation_unit_shift_ff.sdc"

[[fault]]
name = "eco_view_without_derates"
build = "cp build/eco/build/isolation_unit/raw_views/isolation_unit_ss.lib eco/views/isolation_unit_ss.lib"
command = "sh -c 'make -C build/eco check-views CHECKED_VIEWS=$PWD/eco/views'"
says = "FAIL timing ss: cell_front_tvalid setup rise clk differs from the routed database with the derates"
needs = ["build/eco/build/isolation_unit/6_final.odb", "build/eco/build/isolation_unit/finish.key", "build/eco/build/isolation_unit/views/isolation_unit.spef", "build/eco/build/isolation_unit/raw_views/isolation_unit_ss.lib"]

# the changed lines of the result stage, planted in build/eco, so make eco-sources runs before this check
[[fault]]
name = "energy_zero_without_bit_15"
patch = "tests/faults/energy_zero_without_bit_15.patch"
fails = "bench"

[[fault]]
name = "energy_zero_one_stage_late"
patch = "tests/faults/energy_zero_one_stage_late.patch"
fails = "bench"
