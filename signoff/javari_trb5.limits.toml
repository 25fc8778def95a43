# Javari-TRB5 block limits: the five-lane derivative (LANES = 5, thirteen SRAM macros),
# closed at 850 MHz, as the specification states them
kind = "block"
kit = "asap7"

# planned size is about 52,000 instances (the four-lane netlist and a fifth lane); this is the ceiling
cells = 104000

# core clock, 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite clock, the core clock divided by two inside the block
[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 2.353
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# treelet input, from the formation unit next door
[[timing.port]]
name = ["trl_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# node output, to the node writer across the cluster
[[timing.port]]
name = ["node_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# AXI4-Lite, on its own clock
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeram7_256x32 = 1.5, fakeram7_64x256 = 3.0 }

# sustained throughput at five cost lanes, from the workload's FIGURE treelet_cycles
[[goal]]
figure = "bench_treelet_cycles"
max = 435
