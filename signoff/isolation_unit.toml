include = "signoff/isolation_unit.common.toml"
design = "design.json"

[files]
synth = "build/isolation_unit/1_synth.v"
odb = "build/isolation_unit/6_final.odb"
gds = "build/isolation_unit/6_final.gds"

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
command = "openroad -no_init -exit scripts/check_floorplan.tcl"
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
