# clocks
create_clock -name clk -period 891 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

source constraints/environment.tcl
source constraints/functional_ports.tcl
source constraints/crossings.tcl

# scan_en is left free here, so that repair sees the shift paths too. It changes only between
# shift and capture, with the clocks slow, and both sign-off modes hold it by case analysis, so
# the flow bounds it by half the shift period in both domains: its fanout to every scan flop is
# buffered for slew but not sized for the core clock. Into the ring domain it also has no hold
# check, like the other crossings.
set_max_delay 5000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks ring_clk]

