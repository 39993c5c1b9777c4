source [file join [file dirname [info script]] .. lane open_backend.tcl]

# netlist and placement estimate of the wires, one file a corner
estimate_parasitics -placement -spef_file $::env(STAGE_OUT).spef
write_verilog $::env(STAGE_OUT).v
