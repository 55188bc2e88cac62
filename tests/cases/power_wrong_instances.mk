# expect: activity sources are not in
POWER_TILE_SCOPE := power_tb.bench.dut.u_link
