# EXPECT FAIL clock wires
wire clock_net 1
