# EXPECT FAIL pins
move pin axil_awvalid 0 2520
