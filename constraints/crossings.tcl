# configuration, ring_clk to clk
# load_toggle enters u_toggle_sync, and holding with holding_valid is sampled only after the
# toggle has passed both stages, two clk cycles after it at the earliest. Bounding every path
# to one clk period keeps the data settled by then, so the paths are not timed against the edges.
set ring_to_core [get_cells {u_config_ring.holding* u_config_ring.load_toggle*}]
set_max_delay 891 -ignore_clock_latency -from $ring_to_core -to [get_clocks clk]
set_false_path -hold -from $ring_to_core -to [get_clocks clk]

# reload request, clk to ring_clk
# reload_request is a level that u_request_sync takes into the ring domain, bounded the same way.
set core_to_ring [get_cells u_config_sync.reload_request*]
set_max_delay 891 -ignore_clock_latency -from $core_to_ring -to [get_pins u_config_ring.u_request_sync.stage1*/D]
set_false_path -hold -from $core_to_ring -to [get_pins u_config_ring.u_request_sync.stage1*/D]

# resets
# both resets are asynchronous at the pins and enter only the first stage of their own
# synchronizer, and ring_rst_n also that of u_ring_state_sync in the core domain. Each wire
# is bounded to one clk period and has no hold check, and the zero input delay only makes
# the bound count from the pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 891 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_core_reset_sync.stage1*/D]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 891 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_reset_sync.stage1*/D]
set_max_delay 891 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_ring_state_sync.stage1*/D]
set_false_path -hold -from [get_ports ring_rst_n]
