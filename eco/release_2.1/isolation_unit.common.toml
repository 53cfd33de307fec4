# modes, macro, scan and crossings of releases 2.0 and 2.1
include = "signoff/isolation_unit.limits.toml"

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
