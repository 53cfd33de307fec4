include = "signoff/isolation_unit.common.toml"
design = "design.json"

[files]
synth = "build/isolation_unit/1_synth.v"
odb = "build/isolation_unit/6_final.odb"
gds = "build/isolation_unit/6_final.gds"

# release 2.0 is a new layout on the frame of release 1.1, which make frame wrote
# from the 1.1 database; cells_added and nets_rerouted count the whole layout
[frozen]
start = "floorplan/isolation_unit_frame.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 2.0 replaces 1.1 in the die that places six copies, so the die, the pins and the SRAM places stay those of 1.1"

# the block's own margins, met with room by the repair from the clock tree on
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0475

[[goal]]
figure = "hold_slack_ns"
min = 0.004

# hand-off views, written by make views from the final database
[[rebuilt]]
committed = "views/isolation_unit.lef"
built = "build/isolation_unit/views/isolation_unit.lef"

[[rebuilt]]
committed = "views/isolation_unit_ss.lib"
built = "build/isolation_unit/views/isolation_unit_ss.lib"

[[rebuilt]]
committed = "views/isolation_unit_ff.lib"
built = "build/isolation_unit/views/isolation_unit_ff.lib"

[[rebuilt]]
committed = "views/isolation_unit_func_ss.sdc"
built = "build/isolation_unit/views/isolation_unit_func_ss.sdc"

[[rebuilt]]
committed = "views/isolation_unit_func_ff.sdc"
built = "build/isolation_unit/views/isolation_unit_func_ff.sdc"

[[rebuilt]]
committed = "views/isolation_unit_shift_ss.sdc"
built = "build/isolation_unit/views/isolation_unit_shift_ss.sdc"

[[rebuilt]]
committed = "views/isolation_unit_shift_ff.sdc"
built = "build/isolation_unit/views/isolation_unit_shift_ff.sdc"

[[fault]]
name = "pin_on_wrong_edge"
build = "openroad -no_init -exit tests/faults/pin_on_wrong_edge.tcl"
command = "env SPARES_EXPECTED=0 openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL pin side: seed_valid is on north, not west"
needs = ["build/isolation_unit/3_1_global_place.odb"]

[[fault]]
name = "view_pin_on_wrong_edge"
build = "python3 tests/cases/move_lef_pin.py views/isolation_unit.lef views/isolation_unit.lef"
command = "make check-views"
says = "FAIL lef pin: seed_valid is on north M5, not west on M4 or M6"
needs = ["build/isolation_unit/6_final.odb", "build/isolation_unit/views/isolation_unit.spef"]

[[fault]]
name = "view_arc_missing"
build = "python3 tests/cases/drop_liberty_arc.py views/isolation_unit_ff.lib views/isolation_unit_ff.lib"
command = "make check-views"
says = "FAIL liberty arcs: isolation_unit_ff.lib: seed_valid has no hold_rising arc to clk"
needs = ["build/isolation_unit/6_final.odb", "build/isolation_unit/views/isolation_unit.spef"]

[[fault]]
name = "view_figure_off"
build = "python3 tests/cases/shift_liberty_figure.py views/isolation_unit_ss.lib views/isolation_unit_ss.lib"
command = "make check-views"
says = "FAIL timing ss: cell_front_tvalid setup rise clk differs from the routed database"
needs = ["build/isolation_unit/6_final.odb", "build/isolation_unit/views/isolation_unit.spef"]

# the stream_error term of the pass bits, which no mutant of the draw reaches
[[fault]]
name = "pass_stream_error_stuck_at_0"
patch = "tests/faults/pass_stream_error_stuck_at_0.patch"
fails = "bench"

[[fault]]
name = "relative_pass_without_stream_error"
patch = "tests/faults/relative_pass_without_stream_error.patch"
fails = "bench"

# the zero cluster energy rule of the relative test, folded in from release 2.1
[[fault]]
name = "energy_zero_without_bit_15"
patch = "tests/faults/energy_zero_without_bit_15.patch"
fails = "bench"

[[fault]]
name = "energy_zero_one_stage_late"
patch = "tests/faults/energy_zero_one_stage_late.patch"
fails = "bench"
