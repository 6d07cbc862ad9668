# EXPECT FAIL clock wires
join clock_leaf 1
wire clock_leaf 1
