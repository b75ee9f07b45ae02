# Netlist of a placed database

# Leave out the well taps and fillers, which have no logic pins
read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST)"
