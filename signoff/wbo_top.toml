include = "signoff/wbo_top.limits.toml"
design = "designs/wbo_top.json"

[files]
synth = "build/wbo_top/synth/synth.v"
def = "build/wbo_top/final/wbo_top.def"
gds = "build/wbo_top/final/wbo_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/wbo_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbo_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "wbo_part"
lef = "build/wbo_part/views/wbo_part.lef"
gds = "build/wbo_part/final/wbo_part.gds"
lib = { slow = "build/wbo_part/views/wbo_part_slow.lib", fast = "build/wbo_part/views/wbo_part_fast.lib", typical = "build/wbo_part/views/wbo_part_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
reason = "asynchronous link reset from the chip, synchronized into clk_link"


[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 5.0]

# In the functional mode the tester holds the scan ports and strobes them only in shift, so the constraints give
# them 100 ps outside the block (the plan, section Modes and test); the pclk chain's bit 35 keeps the APB budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "constant_output"
names = ["d2h_rsp_opcode[2]", "d2h_rsp_opcode[4]"]
reason = "the unit sends only RspIHitI and RspIFwdM, which agree in these bits (bit 4 is 0, bit 2 is 1)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, and the only writable register, CONFIG, holds eight bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_q", "u_apb.req_q", "u_status.ack_q"]
reason = "static configuration bits, and the request and acknowledge of the status read handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.error_any_q"]
reason = "the OR of the ERROR bits, registered in clk_link and taken into pclk by a two-stage synchronizer for STATUS[1]. It rises once and falls only with the link reset, so a sample one pclk cycle late does no harm"

[[crossing]]
scheme = "reset"
from = ["u_reset.pipe_q"]
reason = "the link-domain reset is synchronized into pclk, where it ends link-domain reads with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb.sel_q"]
to = ["u_status.data_q"]
reason = "the register select is held through the read handshake and taken in clk_link only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.data_q"]
to = ["u_apb.prdata_q"]
reason = "the read value has no link reset and is loaded in clk_link only at a rising synchronized request, then held until the synchronized acknowledge lets pclk take it"

# below the 86.7 mW target: release 1.3's goal of 71.3 mW (of release 1.2's 64.14 mW at 941 ps, the limits' 24.0 mW
# for the eight SRAMs stays and the other 40.14 mW scales by 941/800, with 0.04 mW for a synthesis margin that release
# 1.4 drops), with the top's spares' 0.035 mW (the spare cells and the clock buffers that drive only spares, in the
# per-instance power of release 1.4's signed-off layout) and 0.265 mW (0.4%) of the 1% allowed for the spread between
# layouts
[[goal]]
figure = "power_mw"
max = 71.6

# wrong versions of STATUS[1], ID and PARAMS that the bench must catch
[[fault]]
patch = "tests/cases/status_one_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_not_masked.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/status_or_no_bad_opcode.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/id_old_revision.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/params_short.patch"
fails = "bench"

# each mend of a link reset or scan shift fault undone, which the bench must catch
[[fault]]
patch = "tests/cases/link_read_value_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/slice_taken_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/request_taken_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/send_taken_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/credit_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/table_check_in_shift.patch"
fails = "bench"
