# expect: FAIL no scope power_tb.bench.dut.u_stop8
POWER_STOPS := 0 1 2 3 4 5 6 8
