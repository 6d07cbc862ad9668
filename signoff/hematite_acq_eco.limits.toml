# REVISION B PORTS
# The prediction record and its ready move to the north edge, and the budgets
# of the top floorplan's revision B rise to 50% of core_clk.
[[timing.port]]
name = ["pred_*"]             # prediction record and its ready, north edge
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
