include = "signoff/cce_top.limits.toml"
design = "design.json"

[files]
synth = "build/cce_top/synth/cce_top.v"
def = "build/cce_top/final.def"
gds = "build/cce_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "cce_slice"
lef = "build/cce_slice/views/cce_slice.lef"
gds = "build/cce_slice/final.gds"
lib = { slow = "build/cce_slice/views/cce_slice_SS.lib", typical = "build/cce_slice/views/cce_slice_TT.lib", fast = "build/cce_slice/views/cce_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
