include = "signoff/isolation_unit.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional operation, half the period of each chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan, and the RTL ties the scan outputs low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each enters a two-stage synchronizer in its own domain; ring_rst_n also enters u_ring_state_sync in the core domain, whose output only blocks configuration copies"

# configuration from ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.load_toggle*"]
reason = "each load toggles this register, and u_toggle_sync takes the toggle into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.holding*"]
reason = "the holding register and its valid bit are still when the core samples them, enabled by the synchronized toggle"

# reload request from clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.reload_request*"]
reason = "after a core reset the request level is taken into the ring domain by u_request_sync"

[power]
workload = "test=workload"

[files]
synth = "build/isolation_unit/1_synth.v"
odb = "build/isolation_unit/6_final.odb"
gds = "build/isolation_unit/6_final.gds"

# each base layout since 2.0 is a new layout on the frame of release 1.1, which make
# frame wrote from the 1.1 database; cells_added and nets_rerouted count the whole layout
[frozen]
start = "floorplan/isolation_unit_frame.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 3.0 replaces 2.1 in the die that places six copies, so the die, the pins and the SRAM places stay those of 1.1"

# the block's own margins
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0475

[[goal]]
figure = "hold_slack_ns"
min = 0.004

# power at the workload after the SRAM clock gating (2.0: 87.48 mW), within the
# cell area of the die's budget (2.0: 6,541 um2)
[[goal]]
figure = "power_mw"
max = 60.0

[[goal]]
figure = "cell_area_um2"
max = 6600.0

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
