# expect: is on no chain
export SCAN_CHAINS = 3
