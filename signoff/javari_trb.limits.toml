# Javari-TRB block limits, as the specification states them
kind = "block"
kit = "asap7"

# planned size is about 50,000 instances; this is the ceiling
cells = 100000

# core clock, 820 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2195
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite clock, the core clock divided by two inside the block
[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 2.439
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

# sustained throughput at four cost lanes, from the workload's FIGURE treelet_cycles
[[goal]]
figure = "bench_treelet_cycles"
max = 480

# outline fixed at RTL freeze: a 3:2 die sized for 52% utilization of the frozen netlist
# (8,115.9 um2 of standard cells at scan size, taps and 6,272.3 um2 of macros), fixed at
# 210.168 x 140.130 um (29,450.8 um2, 51.97% planned); held to that die within 1 um2
[[goal]]
figure = "die_area_um2"
min = 29449.8
max = 29451.8
