read_db $::env(SCAN_SHIFT_DB)
write_verilog $::env(SCAN_SHIFT_NETLIST)
