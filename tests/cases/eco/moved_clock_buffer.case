# EXPECT FAIL clock cells
move clock_cell 1 4800 0
