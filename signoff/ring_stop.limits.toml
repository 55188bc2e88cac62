# Stop tile of the Altair-RS ring: limits from the specification
kind = "block"
kit = "asap7"
cells = 56000                  # twice the planned 28,000 cells of one tile

[limits]
ir_drop_pct = 0.8              # the tile's share of 3% at 1.25 times full load (2.4% at full load, 0.8% tile and 1.6% top)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Ring clock: 1.06 GHz in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Scan shift clock: 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Tile outline: the square that 60% utilization gives the frozen RTL with its scan flops (84.24 um die)
[[goal]]
figure = "die_area_um2"
max = 7100
