# release 2.1: spares of 2.0 taken into use for the zero-energy rule, and the pins
# of working cells that move; nets as OpenDB names them, new nets named eco_*.
# The zero detect of seed_field[3][15:0] taps each bit on its true net (the D net
# of seed_field[4]) or on the flop's QN net, so that it fits the gates of two
# clusters; every tapped net of 2.0 lies on M2 to M5 (eco/candidates.py lists them).

# first level in c05: pairs of bits, nonzero or zero
spare	spare_c05_OR2x2_0	nonzero_0_1	A=u_result_stage.seed_field\[3\]\[0\] B=u_result_stage.seed_field\[3\]\[1\] Y=eco_nonzero_0_1
spare	spare_c05_OR2x2_1	nonzero_2_3	A=u_result_stage.seed_field\[3\]\[2\] B=u_result_stage.seed_field\[3\]\[3\] Y=eco_nonzero_2_3
spare	spare_c05_NOR2x1_0	zero_4_5	A=u_result_stage.seed_field\[3\]\[4\] B=u_result_stage.seed_field\[3\]\[5\] Y=eco_zero_4_5
spare	spare_c05_NAND2x1_0	nonzero_6_7	A=_36885_ B=_36884_ Y=eco_nonzero_6_7
spare	spare_c05_NAND2x1_1	nonzero_8_15	A=_36883_ B=_36876_ Y=eco_nonzero_8_15
spare	spare_c05_AND2x2_0	zero_9_10	A=_36882_ B=_36881_ Y=eco_zero_9_10
spare	spare_c05_AND2x2_1	zero_11_14	A=_36880_ B=_36877_ Y=eco_zero_11_14
spare	spare_c05_AO22x1_0	zero_12_13	A1=_36879_ A2=_36878_ B1=spare_c05_low B2=spare_c05_low Y=eco_zero_12_13

# second and third levels in c11
spare	spare_c11_NOR2x1_0	zero_0_3	A=eco_nonzero_0_1 B=eco_nonzero_2_3 Y=eco_zero_0_3
spare	spare_c11_NOR2x1_1	zero_6_8_15	A=eco_nonzero_6_7 B=eco_nonzero_8_15 Y=eco_zero_6_8_15
spare	spare_c11_AND2x2_0	zero_4_5_9_10	A=eco_zero_4_5 B=eco_zero_9_10 Y=eco_zero_4_5_9_10
spare	spare_c11_AND2x2_1	zero_11_to_14	A=eco_zero_11_14 B=eco_zero_12_13 Y=eco_zero_11_to_14
spare	spare_c11_NAND2x1_0	nonzero_0_8_15	A=eco_zero_0_3 B=eco_zero_6_8_15 Y=eco_nonzero_0_8_15
spare	spare_c11_NAND2x1_1	nonzero_4_14	A=eco_zero_4_5_9_10 B=eco_zero_11_to_14 Y=eco_nonzero_4_14

# last level and energy_zero_4 in c05; the flop's QN is the nonzero flag, and the
# flop goes into chain 7 between seed_field[4][0] and seed_field[4][14], on their leaf
spare	spare_c05_NOR2x1_1	energy_zero	A=eco_nonzero_0_8_15 B=eco_nonzero_4_14 Y=eco_energy_zero
spare	spare_c05_SDFHx1_0	energy_zero_4	CLK=clknet_leaf_12_u_result_stage.result_clk D=eco_energy_zero SE=net828 SI=_36736_ QN=eco_energy_nonzero
rewire	u_result_stage.seed_field\[4\]\[14\]$_DFF_P_	SI	_36736_	eco_energy_nonzero

# relative_pass and isolated cleared in c17, next to the result flops
spare	spare_c17_AND2x2_0	relative_pass	A=_37216_ B=eco_energy_nonzero Y=eco_result_data_21
spare	spare_c17_AND2x2_1	isolated	A=_37215_ B=eco_energy_nonzero Y=eco_result_data_22
rewire	u_result_stage.result_data\[21\]$_SDFF_PP0_	D	_37216_	eco_result_data_21
rewire	u_result_stage.result_data\[22\]$_SDFF_PP0_	D	_37215_	eco_result_data_22
