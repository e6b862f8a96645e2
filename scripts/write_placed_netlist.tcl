# Placed netlist for simulation

# OpenROAD passes no arguments to a script, so the files come in the environment
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "Wrote $::env(NETLIST_OUT) from $::env(NETLIST_ODB)"
