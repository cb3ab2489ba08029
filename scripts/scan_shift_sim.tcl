# Netlist of a placed or final database for simulation

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
puts "scan netlist: [$block getName], [llength [$block getInsts]] instances"

write_verilog $::env(SCAN_NETLIST)
puts "scan netlist: written to $::env(SCAN_NETLIST)"
