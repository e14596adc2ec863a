# Netlist of a placed database

read_db $::env(DB)
file mkdir [file dirname $::env(OUT)]
write_verilog $::env(OUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(OUT)"
