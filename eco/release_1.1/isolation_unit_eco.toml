include = "signoff/isolation_unit.common.toml"
design = "build/eco.json"

# release 1.1, an ECO on the routed database of release 1.0; make eco-sources
# writes the patched copy that eco.json names
[files]
synth = "build/eco/build/isolation_unit/1_synth.v"
odb = "build/eco/build/isolation_unit/6_final.odb"
gds = "build/eco/build/isolation_unit/6_final.gds"

[frozen]
start = "build/isolation_unit/6_final.odb"
keep = ["placement", "pins", "outline", "clock_tree"]
reason = "the pass-bit rule of release 1.1 is patched into the routed database of release 1.0"

# ECO bounds of a production block; nets_rerouted is 2% of the 47,923 nets of release 1.0
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 958

# margins of release 1.0: the block's own 4 ps of hold, and setup within 5 ps of +52.5
[[goal]]
figure = "hold_slack_ns"
min = 0.004

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0475

# hand-off views of release 1.1, with the derates in the setup and hold arcs (make eco-views)
[[rebuilt]]
committed = "eco/views/isolation_unit.lef"
built = "build/eco/views/isolation_unit.lef"

[[rebuilt]]
committed = "eco/views/isolation_unit_ss.lib"
built = "build/eco/views/isolation_unit_ss.lib"

[[rebuilt]]
committed = "eco/views/isolation_unit_ff.lib"
built = "build/eco/views/isolation_unit_ff.lib"

[[rebuilt]]
committed = "eco/views/isolation_unit_func_ss.sdc"
built = "build/eco/views/isolation_unit_func_ss.sdc"

[[rebuilt]]
committed = "eco/views/isolation_unit_func_ff.sdc"
built = "build/eco/views/isolation_unit_func_ff.sdc"

[[rebuilt]]
committed = "eco/views/isolation_unit_shift_ss.sdc"
built = "build/eco/views/isolation_unit_shift_ss.sdc"

[[rebuilt]]
committed = "eco/views/isolation_unit_shift_ff.sdc"
built = "build/eco/views/isolation_unit_shift_ff.sdc"

[[fault]]
name = "eco_view_without_derates"
build = "cp build/eco/build/isolation_unit/views/isolation_unit_ss.lib eco/views/isolation_unit_ss.lib"
command = "make check-views-eco"
says = "FAIL timing ss: cell_front_tvalid setup rise clk differs from the routed database with the derates"
needs = ["build/eco/build/isolation_unit/6_final.odb", "build/eco/build/isolation_unit/views/isolation_unit.spef", "build/eco/build/isolation_unit/views/isolation_unit_ss.lib"]

# the changed line of the result stage, planted in build/eco, so make eco-sources runs before this check
[[fault]]
name = "pass_stream_error_stuck_at_0"
patch = "tests/faults/pass_stream_error_stuck_at_0.patch"
fails = "bench"

[[fault]]
name = "relative_pass_without_stream_error"
patch = "tests/faults/relative_pass_without_stream_error.patch"
fails = "bench"
