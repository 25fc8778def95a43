# Javari-TRB A0 (820 MHz) sign-off configuration
include = "signoff/javari_trb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/javari_trb.v"
def = "build/place/8_detail_place.def"

[[mode]]
name = "func"
sdc = ["constraints/javari_trb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/javari_trb_shift.sdc"]

# scan and test ports in func, and every port in shift, at 40% of the period (the specification's budget)
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and chains are added after placement; in functional mode scan_en and test_mode are 0"

[power]
workload = "test=workload"
