# Release 1.2 ECO: the netlist stage's database written as Verilog for the equivalence stage

read_db $::env(ECO_DIR)/1_netlist.odb
write_verilog $::env(ECO_DIR)/equiv/netlist.v
