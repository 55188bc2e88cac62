read_db $::env(POWER_ODB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(POWER_NETLIST)
