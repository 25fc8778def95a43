# Javari-TRB5 (five lanes, 850 MHz) sign-off configuration
include = "signoff/javari_trb5.limits.toml"
design = "designs/javari_trb5.json"
patience = 3

[files]
synth = "build/trb5/synth/javari_trb5.v"
def = "build/trb5/place/13_final.def"
gds = "build/trb5/place/javari_trb5.gds"

# the functional constraints take the derivative's period; their port budgets are shares of it
[[mode]]
name = "func"
sdc = ["constraints/javari_trb_func.sdc"]
vars = { CLK_PERIOD_PS = "1176.5" }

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

# reset ports: each reaches only its two-flop synchroniser in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, both edges synchronised by two plain clk flops (trb_reset_sync)"

# in test modes the synchronisers are bypassed by test_mode
[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "with test_mode high the tester drives the resets straight into the registers, bypassing the synchronisers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch"

[[allow]]
what = "unread_input"
names = ["trl_data[192]", "trl_data[193]", "trl_data[194]", "trl_data[195]", "trl_data[196]", "trl_data[197]", "trl_data[198]", "trl_data[199]", "trl_data[200]", "trl_data[201]", "trl_data[202]", "trl_data[203]", "trl_data[204]", "trl_data[205]", "trl_data[206]", "trl_data[207]", "trl_data[208]", "trl_data[209]", "trl_data[210]", "trl_data[211]", "trl_data[212]", "trl_data[213]", "trl_data[214]", "trl_data[215]", "trl_data[216]", "trl_data[217]", "trl_data[218]", "trl_data[219]", "trl_data[220]", "trl_data[221]", "trl_data[222]", "trl_data[223]", "trl_data[224]", "trl_data[225]", "trl_data[226]", "trl_data[227]", "trl_data[228]", "trl_data[229]", "trl_data[230]", "trl_data[231]", "trl_data[232]", "trl_data[233]", "trl_data[234]", "trl_data[235]", "trl_data[236]", "trl_data[237]", "trl_data[238]", "trl_data[239]", "trl_data[240]", "trl_data[241]", "trl_data[242]", "trl_data[243]", "trl_data[244]", "trl_data[245]", "trl_data[246]", "trl_data[247]", "trl_data[248]", "trl_data[249]", "trl_data[250]", "trl_data[251]", "trl_data[252]", "trl_data[253]", "trl_data[254]", "trl_data[255]"]
reason = "the leaf reference and the unused top bits of a treelet beat are not used by the block (see the interface, Treelet input)"

[[allow]]
what = "constant_output"
names = ["node_data[226]", "node_data[227]", "node_data[228]", "node_data[229]", "node_data[230]", "node_data[231]", "node_data[232]", "node_data[233]", "node_data[234]", "node_data[235]", "node_data[236]", "node_data[237]", "node_data[238]", "node_data[239]", "node_data[240]", "node_data[241]", "node_data[242]", "node_data[243]", "node_data[244]", "node_data[245]", "node_data[246]", "node_data[247]", "node_data[248]", "node_data[249]", "node_data[250]", "node_data[251]", "node_data[252]", "node_data[253]", "node_data[254]", "node_data[255]", "s_axil_bresp", "s_axil_rresp"]
reason = "node beat bits 255:226 are zero and every AXI response is OKAY, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned, so address bits 1:0 are ignored (see the interface, Registers)"
