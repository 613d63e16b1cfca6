# environment: DB (layout database), NETLIST (Verilog to write)
read_db $env(DB)
write_verilog $env(NETLIST)
