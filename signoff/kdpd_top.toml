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
