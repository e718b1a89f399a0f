# Sequence estimator, both revisions: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
# Planned size: revision A's synthesis at four engines, which corrects the
# first estimate of about 110,000 cells
cells = 240000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Scan shift, both clocks from the tester
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Clock pins are driven by the chip's clock tree
[[timing.port]]
name = ["clk", "ring_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# Sample link from timing recovery
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

# Demapper link
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 30

# Reset and test pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

# Every pin in scan shift, against the tester's clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Sustained throughput: the full input of two symbols per cycle
[[goal]]
figure = "bench_symbols_per_kcycle"
min = 2000

# Frozen outline: the L of 6.996 mm2 (within 7 mm2) in its
# 3258.72 x 2411.64 um bounding box
[[goal]]
figure = "die_area_um2"
max = 7858860
