# clocks
create_clock -name clk -period 891 [get_ports clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

# scan_en is low in functional operation, so the clock gates and scan flops pass functional data only
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.tcl
source constraints/functional_ports.tcl
source constraints/crossings.tcl
