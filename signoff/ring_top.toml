include = "signoff/ring_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ring_top/results/asap7/ring_top/base/1_2_yosys.v"
odb = "build/ring_top/results/asap7/ring_top/base/6_final.odb"
gds = "build/ring_top/results/asap7/ring_top/base/6_final.gds"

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

[power]
workload = "test=workload"
