include = "signoff/ring_stop.limits.toml"
design = "designs/ring_stop.json"

[files]
synth = "build/ring_stop/results/1_2_yosys.v"
odb = "build/ring_stop/results/6_final.odb"
gds = "build/ring_stop/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ring_stop/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_stop/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis by the flow's own script"

[power]
workload = "test=workload"
