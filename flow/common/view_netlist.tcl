# NETLIST WITH SUPPLY PINS
read_db $::env(VIEW_DB)
write_verilog -include_pwr_gnd $::env(VIEW_NETLIST)
