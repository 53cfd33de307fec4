# written by make views for mode func at SS, from build/isolation_unit/6_final.odb of finish key bd06b1c2d24d and its extracted parasitics
# mean clock arrival at the registers, added to each port delay that counts from it: clk 203.8682 ps, ring_clk 140.2044 ps
###############################################################################
# Created by write_sdc
###############################################################################
current_design isolation_unit
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 891.0000 [get_ports {clk}]
set_clock_uncertainty -setup 27.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name ring_clk -period 20000.0000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 27.0000 ring_clk
set_clock_uncertainty -hold 8.0000 ring_clk
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[0]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[0]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[10]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[10]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[11]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[11]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[12]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[12]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[13]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[13]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[14]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[14]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[15]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[15]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[16]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[16]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[17]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[17]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[18]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[18]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[19]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[19]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[1]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[1]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[20]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[20]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[21]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[21]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[22]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[22]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[23]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[23]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[24]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[24]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[25]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[25]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[26]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[26]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[27]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[27]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[28]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[28]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[29]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[29]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[2]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[2]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[30]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[30]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[31]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[31]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[32]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[32]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[33]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[33]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[34]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[34]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[35]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[35]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[36]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[36]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[37]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[37]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[38]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[38]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[39]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[39]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[3]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[3]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[40]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[40]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[41]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[41]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[42]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[42]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[43]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[43]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[44]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[44]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[45]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[45]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[46]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[46]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[47]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[47]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[48]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[48]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[49]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[49]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[4]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[4]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[50]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[50]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[51]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[51]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[52]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[52]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[53]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[53]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[54]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[54]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[55]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[55]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[56]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[56]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[57]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[57]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[58]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[58]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[59]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[59]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[5]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[5]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[60]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[60]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[61]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[61]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[62]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[62]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[63]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[63]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[6]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[6]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[7]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[7]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[8]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[8]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tdata[9]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tdata[9]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tlast}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tlast}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tuser[0]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tuser[0]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tuser[1]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tuser[1]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tuser[2]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tuser[2]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tuser[3]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tuser[3]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tuser[4]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tuser[4]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tuser[5]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tuser[5]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tuser[6]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tuser[6]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tuser[7]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tuser[7]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tuser[8]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tuser[8]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_back_tvalid}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_back_tvalid}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[0]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[0]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[10]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[10]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[11]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[11]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[12]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[12]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[13]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[13]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[14]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[14]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[15]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[15]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[16]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[16]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[17]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[17]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[18]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[18]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[19]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[19]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[1]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[1]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[20]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[20]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[21]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[21]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[22]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[22]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[23]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[23]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[24]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[24]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[25]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[25]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[26]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[26]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[27]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[27]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[28]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[28]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[29]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[29]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[2]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[2]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[30]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[30]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[31]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[31]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[32]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[32]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[33]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[33]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[34]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[34]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[35]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[35]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[36]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[36]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[37]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[37]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[38]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[38]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[39]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[39]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[3]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[3]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[40]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[40]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[41]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[41]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[42]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[42]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[43]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[43]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[44]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[44]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[45]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[45]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[46]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[46]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[47]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[47]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[48]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[48]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[49]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[49]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[4]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[4]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[50]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[50]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[51]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[51]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[52]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[52]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[53]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[53]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[54]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[54]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[55]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[55]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[56]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[56]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[57]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[57]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[58]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[58]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[59]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[59]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[5]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[5]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[60]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[60]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[61]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[61]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[62]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[62]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[63]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[63]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[6]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[6]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[7]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[7]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[8]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[8]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tdata[9]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tdata[9]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tlast}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tlast}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tuser[0]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tuser[0]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tuser[1]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tuser[1]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tuser[2]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tuser[2]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tuser[3]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tuser[3]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tuser[4]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tuser[4]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tuser[5]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tuser[5]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tuser[6]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tuser[6]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tuser[7]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tuser[7]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tuser[8]}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tuser[8]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {cell_front_tvalid}]
set_input_delay 648.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {cell_front_tvalid}]
set_input_delay 140.2044 -clock [get_clocks {ring_clk}] -min -add_delay [get_ports {ring_in}]
set_input_delay 10140.2044 -clock [get_clocks {ring_clk}] -max -add_delay [get_ports {ring_in}]
set_input_delay 140.2044 -clock [get_clocks {ring_clk}] -min -add_delay [get_ports {ring_load}]
set_input_delay 10140.2044 -clock [get_clocks {ring_clk}] -max -add_delay [get_ports {ring_load}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -add_delay [get_ports {ring_rst_n}]
set_input_delay 140.2044 -clock [get_clocks {ring_clk}] -min -add_delay [get_ports {ring_shift}]
set_input_delay 10140.2044 -clock [get_clocks {ring_clk}] -max -add_delay [get_ports {ring_shift}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -add_delay [get_ports {rst_n}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_en}]
set_input_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_en}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[0]}]
set_input_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[0]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[1]}]
set_input_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[1]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[2]}]
set_input_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[2]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[3]}]
set_input_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[3]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[4]}]
set_input_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[4]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[5]}]
set_input_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[5]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[6]}]
set_input_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[6]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_in[7]}]
set_input_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_in[7]}]
set_input_delay 140.2044 -clock [get_clocks {ring_clk}] -min -add_delay [get_ports {scan_in[8]}]
set_input_delay 10140.2044 -clock [get_clocks {ring_clk}] -max -add_delay [get_ports {scan_in[8]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[0]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[0]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[10]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[10]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[11]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[11]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[12]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[12]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[13]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[13]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[14]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[14]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[15]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[15]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[16]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[16]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[17]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[17]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[18]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[18]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[19]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[19]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[1]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[1]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[20]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[20]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[21]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[21]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[22]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[22]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[23]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[23]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[24]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[24]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[25]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[25]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[26]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[26]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[27]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[27]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[28]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[28]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[29]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[29]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[2]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[2]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[30]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[30]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[31]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[31]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[3]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[3]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[4]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[4]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[5]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[5]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[6]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[6]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[7]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[7]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[8]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[8]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_data[9]}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_data[9]}]
set_input_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_valid}]
set_input_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_valid}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[0]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[0]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[10]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[10]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[11]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[11]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[12]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[12]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[13]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[13]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[14]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[14]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[15]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[15]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[16]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[16]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[17]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[17]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[18]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[18]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[19]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[19]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[1]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[1]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[20]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[20]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[21]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[21]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[22]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[22]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[23]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[23]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[24]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[24]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[25]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[25]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[26]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[26]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[27]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[27]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[28]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[28]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[29]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[29]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[2]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[2]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[30]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[30]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[31]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[31]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[32]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[32]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[33]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[33]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[34]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[34]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[35]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[35]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[36]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[36]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[37]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[37]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[38]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[38]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[39]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[39]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[3]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[3]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[40]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[40]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[41]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[41]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[42]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[42]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[43]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[43]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[44]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[44]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[45]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[45]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[46]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[46]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[47]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[47]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[48]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[48]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[49]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[49]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[4]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[4]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[50]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[50]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[51]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[51]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[52]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[52]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[53]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[53]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[54]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[54]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[55]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[55]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[56]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[56]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[57]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[57]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[58]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[58]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[59]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[59]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[5]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[5]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[60]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[60]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[61]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[61]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[62]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[62]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[63]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[63]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[6]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[6]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[7]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[7]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[8]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[8]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_data[9]}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_data[9]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {result_valid}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {result_valid}]
set_output_delay 140.2044 -clock [get_clocks {ring_clk}] -min -add_delay [get_ports {ring_out}]
set_output_delay 10140.2044 -clock [get_clocks {ring_clk}] -max -add_delay [get_ports {ring_out}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[0]}]
set_output_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[0]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[1]}]
set_output_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[1]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[2]}]
set_output_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[2]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[3]}]
set_output_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[3]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[4]}]
set_output_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[4]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[5]}]
set_output_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[5]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[6]}]
set_output_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[6]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {scan_out[7]}]
set_output_delay 649.3682 -clock [get_clocks {clk}] -max -add_delay [get_ports {scan_out[7]}]
set_output_delay 140.2044 -clock [get_clocks {ring_clk}] -min -add_delay [get_ports {scan_out[8]}]
set_output_delay 10140.2044 -clock [get_clocks {ring_clk}] -max -add_delay [get_ports {scan_out[8]}]
set_output_delay 203.8682 -clock [get_clocks {clk}] -min -add_delay [get_ports {seed_ready}]
set_output_delay 563.8682 -clock [get_clocks {clk}] -max -add_delay [get_ports {seed_ready}]
set_max_delay -ignore_clock_latency\
    -from [get_cells {u_config_sync.reload_request$_SDFF_PP0_}]\
    -to [get_pins {u_config_ring.u_request_sync.stage1$_DFF_P_/D}] 891.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_config_ring.holding[0]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[10]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[11]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[12]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[13]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[14]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[15]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[16]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[17]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[18]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[19]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[1]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[20]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[21]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[22]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[23]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[24]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[25]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[26]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[27]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[28]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[29]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[2]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[30]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[31]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[32]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[33]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[34]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[35]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[36]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[37]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[38]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[39]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[3]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[40]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[41]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[42]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[43]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[44]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[45]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[46]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[47]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[48]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[49]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[4]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[50]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[51]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[52]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[53]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[54]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[55]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[56]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[57]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[58]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[59]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[5]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[6]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[7]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[8]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[9]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding_valid$_SDFFE_PP0P_}]\
           [get_cells {u_config_ring.load_toggle$_SDFFE_PP0P_}]]\
    -to [get_clocks {clk}] 891.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {ring_rst_n}]\
    -to [get_pins {u_ring_reset_sync.stage1$_DFF_P_/D}] 891.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {ring_rst_n}]\
    -to [get_pins {u_ring_state_sync.stage1$_DFF_P_/D}] 891.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}]\
    -to [get_pins {u_core_reset_sync.stage1$_DFF_P_/D}] 891.0000
set_false_path -hold\
    -from [get_cells {u_config_sync.reload_request$_SDFF_PP0_}]\
    -to [get_pins {u_config_ring.u_request_sync.stage1$_DFF_P_/D}]
set_false_path -hold\
    -from [list [get_cells {u_config_ring.holding[0]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[10]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[11]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[12]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[13]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[14]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[15]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[16]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[17]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[18]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[19]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[1]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[20]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[21]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[22]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[23]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[24]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[25]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[26]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[27]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[28]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[29]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[2]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[30]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[31]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[32]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[33]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[34]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[35]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[36]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[37]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[38]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[39]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[3]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[40]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[41]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[42]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[43]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[44]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[45]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[46]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[47]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[48]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[49]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[4]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[50]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[51]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[52]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[53]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[54]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[55]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[56]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[57]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[58]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[59]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[5]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[6]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[7]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[8]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding[9]$_SDFF_PP0_}]\
           [get_cells {u_config_ring.holding_valid$_SDFFE_PP0P_}]\
           [get_cells {u_config_ring.load_toggle$_SDFFE_PP0P_}]]\
    -to [get_clocks {clk}]
set_false_path -hold\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {result_valid}]
set_load -pin_load 10.0000 [get_ports {ring_out}]
set_load -pin_load 10.0000 [get_ports {seed_ready}]
set_load -pin_load 10.0000 [get_ports {result_data[63]}]
set_load -pin_load 10.0000 [get_ports {result_data[62]}]
set_load -pin_load 10.0000 [get_ports {result_data[61]}]
set_load -pin_load 10.0000 [get_ports {result_data[60]}]
set_load -pin_load 10.0000 [get_ports {result_data[59]}]
set_load -pin_load 10.0000 [get_ports {result_data[58]}]
set_load -pin_load 10.0000 [get_ports {result_data[57]}]
set_load -pin_load 10.0000 [get_ports {result_data[56]}]
set_load -pin_load 10.0000 [get_ports {result_data[55]}]
set_load -pin_load 10.0000 [get_ports {result_data[54]}]
set_load -pin_load 10.0000 [get_ports {result_data[53]}]
set_load -pin_load 10.0000 [get_ports {result_data[52]}]
set_load -pin_load 10.0000 [get_ports {result_data[51]}]
set_load -pin_load 10.0000 [get_ports {result_data[50]}]
set_load -pin_load 10.0000 [get_ports {result_data[49]}]
set_load -pin_load 10.0000 [get_ports {result_data[48]}]
set_load -pin_load 10.0000 [get_ports {result_data[47]}]
set_load -pin_load 10.0000 [get_ports {result_data[46]}]
set_load -pin_load 10.0000 [get_ports {result_data[45]}]
set_load -pin_load 10.0000 [get_ports {result_data[44]}]
set_load -pin_load 10.0000 [get_ports {result_data[43]}]
set_load -pin_load 10.0000 [get_ports {result_data[42]}]
set_load -pin_load 10.0000 [get_ports {result_data[41]}]
set_load -pin_load 10.0000 [get_ports {result_data[40]}]
set_load -pin_load 10.0000 [get_ports {result_data[39]}]
set_load -pin_load 10.0000 [get_ports {result_data[38]}]
set_load -pin_load 10.0000 [get_ports {result_data[37]}]
set_load -pin_load 10.0000 [get_ports {result_data[36]}]
set_load -pin_load 10.0000 [get_ports {result_data[35]}]
set_load -pin_load 10.0000 [get_ports {result_data[34]}]
set_load -pin_load 10.0000 [get_ports {result_data[33]}]
set_load -pin_load 10.0000 [get_ports {result_data[32]}]
set_load -pin_load 10.0000 [get_ports {result_data[31]}]
set_load -pin_load 10.0000 [get_ports {result_data[30]}]
set_load -pin_load 10.0000 [get_ports {result_data[29]}]
set_load -pin_load 10.0000 [get_ports {result_data[28]}]
set_load -pin_load 10.0000 [get_ports {result_data[27]}]
set_load -pin_load 10.0000 [get_ports {result_data[26]}]
set_load -pin_load 10.0000 [get_ports {result_data[25]}]
set_load -pin_load 10.0000 [get_ports {result_data[24]}]
set_load -pin_load 10.0000 [get_ports {result_data[23]}]
set_load -pin_load 10.0000 [get_ports {result_data[22]}]
set_load -pin_load 10.0000 [get_ports {result_data[21]}]
set_load -pin_load 10.0000 [get_ports {result_data[20]}]
set_load -pin_load 10.0000 [get_ports {result_data[19]}]
set_load -pin_load 10.0000 [get_ports {result_data[18]}]
set_load -pin_load 10.0000 [get_ports {result_data[17]}]
set_load -pin_load 10.0000 [get_ports {result_data[16]}]
set_load -pin_load 10.0000 [get_ports {result_data[15]}]
set_load -pin_load 10.0000 [get_ports {result_data[14]}]
set_load -pin_load 10.0000 [get_ports {result_data[13]}]
set_load -pin_load 10.0000 [get_ports {result_data[12]}]
set_load -pin_load 10.0000 [get_ports {result_data[11]}]
set_load -pin_load 10.0000 [get_ports {result_data[10]}]
set_load -pin_load 10.0000 [get_ports {result_data[9]}]
set_load -pin_load 10.0000 [get_ports {result_data[8]}]
set_load -pin_load 10.0000 [get_ports {result_data[7]}]
set_load -pin_load 10.0000 [get_ports {result_data[6]}]
set_load -pin_load 10.0000 [get_ports {result_data[5]}]
set_load -pin_load 10.0000 [get_ports {result_data[4]}]
set_load -pin_load 10.0000 [get_ports {result_data[3]}]
set_load -pin_load 10.0000 [get_ports {result_data[2]}]
set_load -pin_load 10.0000 [get_ports {result_data[1]}]
set_load -pin_load 10.0000 [get_ports {result_data[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[8]}]
set_load -pin_load 10.0000 [get_ports {scan_out[7]}]
set_load -pin_load 10.0000 [get_ports {scan_out[6]}]
set_load -pin_load 10.0000 [get_ports {scan_out[5]}]
set_load -pin_load 10.0000 [get_ports {scan_out[4]}]
set_load -pin_load 10.0000 [get_ports {scan_out[3]}]
set_load -pin_load 10.0000 [get_ports {scan_out[2]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeregfile_128x64/fakeregfile_128x64}]
###############################################################################
# Design Rules
###############################################################################
