# Top of the Altair-RS ring: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.6              # the top's share of 3% at 1.25 times full load (2.4% at full load, 0.8% tile and 1.6% top)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Ring clock: 1.06 GHz in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Register port clock: 200 MHz, asynchronous to the ring clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan shift clock: 100 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Agent ports: the agents sit alongside
[[timing.port]]
name = ["agent*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every port: tester budget in shift mode and scan ports in functional mode, with the drive and load of a neighbour
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput with every agent offering uniform traffic (ideal 2.0 flits per cycle)
[[goal]]
figure = "bench_uniform_flits_per_cycle"
min = 1.96

# A stop sending to its downstream neighbour
[[goal]]
figure = "bench_neighbor_flits_per_cycle"
min = 1.0

# Injection to ejection at the farthest stop, without contention
[[goal]]
figure = "bench_far_latency_cycles"
max = 19

# Top outline: two rows of four tiles, channels of at most 12 um and the spine, on the 40 um bump grid (440 x 240 um)
[[goal]]
figure = "die_area_um2"
max = 105600
