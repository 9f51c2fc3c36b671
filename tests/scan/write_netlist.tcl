source [file join [file dirname [info script]] .. .. flow lib physical_only.tcl]
read_db $::env(SCAN_DATABASE)
write_verilog -remove_cells [physical_only_masters] $::env(SCAN_NETLIST)
