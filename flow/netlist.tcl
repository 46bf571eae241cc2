# Netlist of a saved stage, from its DEF, for the equivalence check

source flow/kit.tcl

read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
