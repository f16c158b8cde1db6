include = "signoff/kdpd_top.limits.toml"
design = "design.json"

[vars]
rev = "base"
slice_build = "build/kdpd_slice"
top_build = "build/kdpd_top"

[files]
synth = "$top_build/synth.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

[[macro]]
name = "kdpd_slice"
lef = "$top_build/kdpd_slice.lef"
gds = "$slice_build/final.gds"
lib = { slow = "$slice_build/views/kdpd_slice_SS.lib", typical = "$slice_build/views/kdpd_slice_TT.lib", fast = "$slice_build/views/kdpd_slice_FF.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/kdpd_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/kdpd_top.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/kdpd_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become scan flops after the floorplan and are stitched into chains 32 to 36 after global placement"

# crossings between pclk and clk, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_config.acknowledge", "u_apb_regs.u_config.request", "u_apb_regs.u_core_read.acknowledge", "u_apb_regs.u_core_read.request", "u_apb_regs.u_malformed.acknowledge", "u_apb_regs.u_malformed.request", "u_apb_regs.u_set_done.acknowledge", "u_apb_regs.u_set_done.request", "u_apb_regs.u_window_done.acknowledge", "u_apb_regs.u_window_done.request"]
reason = "four-phase handshakes: each request and acknowledge toggles once per transfer and is taken through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_config.held", "u_apb_regs.u_core_read.held_select", "u_apb_regs.u_core_read.response", "u_apb_regs.u_core_read.response_error"]
reason = "held words of the handshakes: the data stand still from before the request until after the acknowledge, and the receiving side loads them only on its synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "core reset pin, sampled on clk by the first of three stages without a reset of their own, so the core reset both asserts and releases on clk edges, three after the pin; the core logic is reset synchronously from the third stage, and the capture ports are closed from the second. With test_mode high the pin bypasses the stages"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_regs.u_apb_reset.stage1"]
reason = "APB reset pin, sampled on pclk by the first of three stages without a reset of their own, so the APB reset both asserts and releases on pclk edges, three after the pin; the APB registers are reset synchronously from the third stage, and transfers wait from the second. With test_mode high the pin bypasses the stages"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage3"]
reason = "the synchronized core reset, which reaches the pclk side only through the two-stage synchronizer u_apb_regs.u_core_up_sync"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "scan_capture"]
reason = "the scan inputs carry shift data only; outside shift scan_en is 0 and no register takes them"

[[crossing]]
scheme = "other"
from = ["apb_paddr", "apb_penable", "apb_psel", "apb_pstrb", "apb_pwdata", "apb_pwrite", "presetn", "rst_n", "cap_data", "cap_valid", "cap_last", "coef_ready"]
modes = ["scan_capture"]
reason = "in scan capture the tester drives the functional inputs and holds them for a whole clk period around the one capture edge, which the constraints bound"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[3]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers store only their fields, each under the strobe of its byte: CTRL, IRQ_STATUS and IRQ_ENABLE bits 2:0 under pstrb[0], READ_INDEX bits 7:0 under pstrb[0], bit 8 under pstrb[1] and bits 18:16 under pstrb[2], and THRESHOLD is read-only. No field lies in bits 15:9 or 31:19, so pstrb[3] selects nothing, and the block does not check the APB protection"

# the capture input registers sit on a clock branch of their own, sampled before the mean
[[timing.offset]]
name = ["u_capture.pin_data*", "u_capture.pin_valid*", "u_capture.pin_last*"]
reason = "the capture inputs may change up to 480 ps after the mean clock arrival and stand still only in the last 260 ps of the period, so their first registers are clocked from a branch taken beside the clk pin that reaches them some 85 ps before the mean at SS; their next stage is on the main tree and has the period less the offset for setup and hold buffers for the rest (Kindu-DPD implementation plan, Port budgets)"
