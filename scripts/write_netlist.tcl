# Verilog netlist of a database, for the simulations of the own checks
read_db $::env(DB)
write_verilog $::env(OUT)
