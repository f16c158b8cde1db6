include = "signoff/kdpd_slice.limits.toml"
design = "designs/kdpd_slice.json"

[vars]
rev = "base"
slice_build = "build/kdpd_slice"

[files]
synth = "$slice_build/synth.v"
def = "$slice_build/final.def"
gds = "$slice_build/final.gds"

# the top's wire-stage registers in the central channel drive and capture every port
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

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
sdc = ["constraints/kdpd_slice.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/kdpd_slice.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/kdpd_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_threshold", "cfg_read_index[0]", "cfg_read_index[1]", "cfg_read_index[2]", "cfg_read_index[3]", "cfg_read_index[4]", "cfg_read_index[5]", "test_mode"]
reason = "the base revision reads no threshold, and of the read index only the field in bits 8:6; the final revision reads the threshold and the pair in bits 5:0 through the same pins. test_mode only bypasses reset synchronizers, and the slice holds none"

[[allow]]
what = "unread_input"
names = ["bin_window_log2[0]", "bin_window_log2[1]", "bin_window_log2[2]"]
reason = "every accumulated term is rounded by 8 bits whatever the window length, so the slice reads no window length; the pins stay in the frozen port list"

# the outline fixed at base RTL freeze (run 07), which the final revision keeps
[[goal]]
figure = "die_width_um"
min = 201.311
max = 201.313

[[goal]]
figure = "die_height_um"
min = 198.311
max = 198.313
