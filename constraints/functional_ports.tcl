source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# cell streams
set streams [get_ports {cell_front_* cell_back_*}]
set_input_delay {*}$core -max 445 $streams
set_input_delay {*}$core -min 0 $streams

# seeds
set seeds [get_ports {seed_valid seed_data*}]
set_input_delay {*}$core -max 360 $seeds
set_input_delay {*}$core -min 0 $seeds
set_output_delay {*}$core -max 360 [get_ports seed_ready]
set_output_delay {*}$core -min 0 [get_ports seed_ready]

# results
set results [get_ports {result_valid result_data*}]
set_output_delay {*}$core -max 360 $results
set_output_delay {*}$core -min 0 $results

# register ring
set ring_inputs [get_ports {ring_in ring_shift ring_load}]
set_input_delay {*}$ring -max 10000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 10000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# scan, half the period of each chain's clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 445.5 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 445.5 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 10000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 10000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
