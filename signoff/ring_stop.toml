include = "signoff/ring_stop.limits.toml"
design = "designs/ring_stop.json"

[files]
# The ECO's layout, with the pacing registers named as in the RTL
# (flow/ring_stop/backend.mk, RING_STOP REGISTER NAMES).
synth = "build/ring_stop/results/asap7/ring_stop/base_names/1_2_yosys.v"
odb = "build/ring_stop/results/asap7/ring_stop/base_names/6_final.odb"
gds = "build/ring_stop/results/asap7/ring_stop/base_eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ring_stop/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_stop/shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets in the specification (Budgets). The valid
# bit of ring_out enables the next link's payload gate, so it has its own,
# tighter budget.
[[timing.port]]
name = ["ring_out[256]"]
modes = ["func"]
output_ns = [0.0, 0.693]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 0.08]

# ring_in changes no sooner than 50 ps after the mean arrival, as ring_out
# does (specification, Budgets), in both modes.
[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.05, 0.12]

[[timing.port]]
name = ["ring_in*"]
modes = ["shift"]
input_pct = [0.5, 40.0]

[[timing.port]]
name = ["agent*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["rst_n", "stop_id*", "token_regen", "dst_hold*", "dst_slow*", "parity_inject"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["ev_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis by the flow's own script"

[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["agent_in_data[256]", "agent_in_data[260]", "agent_in_data[261]", "agent_in_data[262]", "agent_in_data[263]", "agent_in_data[264]", "agent_in_data[265]", "agent_in_data[266]", "agent_in_data[267]", "agent_in_data[268]", "agent_in_data[269]", "agent_in_data[270]", "agent_in_data[271]"]
reason = "the stop writes valid, src, the ring fields and parity itself, so these bits of an agent's flit are not read (interface, Flit format)"

[[allow]]
what = "constant_output"
names = ["agent_out_data[264]", "agent_out_data[265]", "agent_out_data[266]", "agent_out_data[267]"]
reason = "own and own_id are ring fields and leave the stop as 0 (interface, Flit format)"
