# Netlist of a placed or routed layout

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
