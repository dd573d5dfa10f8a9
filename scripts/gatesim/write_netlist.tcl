# usage: ODB=... NETLIST=... openroad -no_init -exit -threads 3 scripts/gatesim/write_netlist.tcl
read_db $::env(ODB)
write_verilog $::env(NETLIST)
