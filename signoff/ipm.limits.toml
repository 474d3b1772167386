# rigadoon-ipm block limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# estimated size 31,000 cells, ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks in functional mode; the divided clock first
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 17.3912
uncertainty_ns = [0.05, 0.5218]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.6956
uncertainty_ns = [0.05, 0.2609]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets in functional mode
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = "m_axis_bev_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "s_axis_pix_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained 96x160 grid
[[goal]]
figure = "bench_frame_cycles"
max = 33000

# L outline at 52% starting utilization of the frozen RTL: bounding box 2,642.4 x 1,761.48 um
[[goal]]
figure = "die_area_um2"
max = 4655000
