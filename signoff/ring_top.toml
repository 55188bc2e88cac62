include = "signoff/ring_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ring_top/results/asap7/ring_top/base/1_2_yosys.v"
odb = "build/ring_top/results/asap7/ring_top/base_eco/6_final.odb"
gds = "build/ring_top/results/asap7/ring_top/base_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ring_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_top/shift.sdc"]

[[macro]]
name = "ring_stop"
lef = "build/ring_stop/views/ring_stop.lef"
gds = "build/ring_stop/views/ring_stop.gds"
lib = { slow = "build/ring_stop/views/ring_stop_slow.lib", typical = "build/ring_stop/views/ring_stop_typical.lib", fast = "build/ring_stop/views/ring_stop_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis by the flow's own script"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "byte address bits 1:0 are ignored, and no register has a writable bit above 15 (interface, Register port and Register map)"

# CROSSINGS
# The register port's four-phase handshake between reg_clk and clk
# (interface, Register port), and the two resets (interface, Resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regs.acknowledge", "u_starve.alert"]
reason = "the handshake's request into clk, its acknowledge back into reg_clk and the starvation alert into reg_clk, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring_rst_sync.meta"]
reason = "the ring reset enters clk only through its own two-flop synchroniser, which has no asynchronous path, so both its assertion and its release reach the ring registers synchronously"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_handshake_rst_sync.meta", "u_port_rst_sync.meta"]
reason = "the register port reset enters each clock that it resets through a two-flop synchroniser of its own, which has no asynchronous path, so both its assertion and its release are synchronous there"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_we", "u_reg_port.request_wdata", "u_reg_port.request_addr"]
reason = "held while request is 1; the ring side acts on them only once the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "held while acknowledge is 1; the port loads reg_rdata only once the synchronised acknowledge arrives"

[power]
workload = "test=workload"
