# EXPECT FAIL disturbance cap
move cells 2000 480 0
