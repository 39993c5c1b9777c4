source [file join $::env(FLOW_COMMON) read_kit.tcl]
read_db $::env(STAGE_IN)

# fill cells hold no device, so the supply netlist for LVS leaves them out like the timing netlist
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(NETLIST_OUT)
