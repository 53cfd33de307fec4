# layer, centre x and y, half size (um); each is a convex corner that the first
# route of 2.1 left closer than 20 nm to a held wire (sign-off rule Corner_Spacing/M3)
M3	151.803	31.723	0.03	eco_result_data_21 against _16390_
M3	142.443	21.739	0.03	eco_zero_4_5 against _23195_
M3	142.731	31.949	0.03	eco_energy_nonzero against net3209
M3	150.831	35.269	0.03	eco_result_data_22 against net3247
M3	142.263	21.395	0.03	eco_nonzero_8_15 against net2820 (second route)
