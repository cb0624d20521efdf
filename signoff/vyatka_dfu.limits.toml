# Vyatka-DFU: the specification's limits for the flat block

kind = "block"
kit = "asap7"

# planned size, about 88,000 placed cells; a ceiling of twice that, since synthesis settings move the count by half
cells = 176000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0

[timing]
max_delay_ns = 0.833

# clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# ports: functional mode
[[timing.port]]
name = ["flood_*", "spot_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["depth_*"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.415]

# ports: scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput
[[goal]]
figure = "bench_frame_cycles"
max = 307264

[[goal]]
figure = "bench_node_cycles"
max = 48

# outline frozen at RTL freeze: 270.864 x 217.080 um bounding rectangle of the L
[[goal]]
figure = "die_area_um2"
max = 58800
