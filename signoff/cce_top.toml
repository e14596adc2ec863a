include = ["signoff/cce_top.limits.toml", "signoff/cce_top.power.toml"]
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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses bytes and every register is a whole word, so bits 1:0 of the address are ignored; the widest writable field has 20 bits (Provins-CCE interface, APB port and register map)"
