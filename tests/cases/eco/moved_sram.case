# EXPECT FAIL sram placement
move sram 1 0 3780
