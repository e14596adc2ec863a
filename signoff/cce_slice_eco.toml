include = "signoff/cce_slice.limits.toml"
design = "designs/cce_slice_eco.json"

[files]
synth = "build/cce_slice/synth/cce_slice.v"
def = "build/cce_slice_eco/final.def"
gds = "build/cce_slice_eco/final.gds"

# The timing ECO starts from the routed slice at 1.30 GHz and may only size, swap Vt and buffer
[frozen]
start = "build/cce_slice/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the 1.35 GHz raise is met by a timing ECO on the routed database, with the RTL, netlist function, outline, pins, SRAM placement and power grid frozen"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# The drive file adds the port drivers for sign-off alone, since the timing views are written without them.
[[mode]]
name = "func"
sdc = ["constraints/eco/cce_slice.func.sdc", "constraints/cce_slice.drive.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_slice.shift.sdc", "constraints/cce_slice.drive.sdc"]

# Slice port budgets, derived from the top's registers beside each edge
[[timing.port]]
name = ["mark_valid*", "mark_data*"]
modes = ["func"]
input_pct = [0, 30]

[[timing.port]]
name = ["mark_credit*"]
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = ["rate_*"]
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["cfg_*", "dbg_*", "slice_id*", "rst_n"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 75]
output_pct = [0, 75]

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["cfg_data[20]", "cfg_data[21]", "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the configuration bus carries 32-bit APB words, and the widest field that a slice keeps has 20 bits (Provins-CCE interface, register map)"

# Power at the workload's activity, with the 2 mW that the specification counts for each SRAM
[power]
mode = "func"
macro_mw.fakeregfile_128x64 = 2.0
