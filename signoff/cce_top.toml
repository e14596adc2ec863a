include = ["signoff/cce_top.limits.toml", "signoff/cce_top.power.toml"]
design = "design.json"

# The constraint audit of the functional mode at SS timed out after its 60 minutes in
# signoff-top-7, with 685 of its 961 port checks done, so every time-out is tripled.
patience = 3

[files]
synth = "build/cce_top/synth/cce_top.v"
def = "build/cce_top/final.def"
gds = "build/cce_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "cce_slice"
lef = "build/cce_slice/abstract/cce_slice.lef"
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

# Clock-domain crossings between clk and pclk

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_group_forward.group_ack", "u_control.u_group_request.group_req", "u_control.u_receiver.cfg_ack", "u_control.u_receiver.cfg_lost", "u_control.u_sender.cfg_req"]
reason = "handshake levels and the configuration-lost flag, each into a two-flop synchronizer of the other domain (Provins-CCE specification, clocks and resets)"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_control.u_reset_apb.u_presetn_sync.meta"]
reason = "asynchronous APB reset pin into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_reset_apb.u_core_reset_sync.meta", "u_control.u_reset_core.u_pin_sync.meta"]
reason = "asynchronous core reset pin into its two-flop synchronizer in clk and, for the configuration-lost level, into one in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_sender.cfg_hold_data", "u_control.u_sender.cfg_hold_addr"]
to = ["u_control.u_receiver.data", "u_control.u_receiver.cfg_addr"]
reason = "configuration word held by the APB side from its request until the acknowledge returns, taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_group_request.group_hold_addr"]
to = ["u_control.u_group_forward.dbg_req_addr", "u_control.u_group_forward.slice"]
reason = "group-read address held by the APB side until the acknowledge returns, taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_group_forward.group_hold_data"]
to = ["u_control.u_group_request.data"]
reason = "group-read data held by the core until the request drops, taken by the APB side on the synchronized acknowledge"
