include = "signoff/wbo_part_e32.limits.toml"
design = "designs/wbo_part_e32.json"

[files]
synth = "build/e32/wbo_part/synth/wbo_part.v"
def = "build/e32/wbo_part/final/wbo_part.def"
gds = "build/e32/wbo_part/final/wbo_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/wbo_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbo_part.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[allow]]
what = "unread_input"
names = ["slc_hdr[49]", "slc_hdr[50]", "slc_hdr[51]", "slc_hdr[52]", "slc_hdr[53]", "slc_hdr[54]", "slc_hdr[55]", "slc_hdr[56]", "slc_hdr[57]", "slc_hdr[58]", "slc_hdr[59]", "slc_hdr[60]", "slc_hdr[61]", "slc_hdr[62]", "slc_hdr[63]", "snp_opcode"]
reason = "the slice header's bits 63 to 49 are reserved, and every snoop opcode is handled alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# the slice launches and captures on clk_slc_out, so its port counts from that clock at the pin
[[timing.port]]
name = "slc_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
against = "pin"

# the open gate forwards clk_link as clk_slc_out in shift, and the slice launches and captures on it
[[timing.port]]
name = "slc_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# south ports face top registers in the same clk_link domain; the budget is derived in the partition constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the partition's own bench plays the top's side of every channel and checks the partition's outputs at its ports
[[extra_bench]]
top = "wbo_part_tb"
files = ["tb/wbo_part_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
# the derivative's define, as its design description gives it
defines = { WBO_ENTRIES = "32" }

# derived from the base partition's breakdown by module on the same workload (the plan, section Release 1.5, Power
# goals of the derivative): 1.363 mW that the depth leaves alone, 0.800 mW of entry logic x 32/25, the pair rows'
# 0.089 mW x (32/25)^2, the clock tree's 1.178 mW x the registers' ratio 6,042/5,062 and the other 0.630 mW x the
# synthesized cells' ratio 30,021/23,911 give 4.73 mW; with 1% for the spread between layouts
[[goal]]
figure = "power_mw"
max = 4.78
