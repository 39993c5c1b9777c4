foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_TOP)

# written back from the timer's own data, so every variable, expression and merged exception is resolved
read_sdc $::env(CHECK_SDC)
write_sdc -digits 6 -no_timestamp $::env(CHECK_SDC_OUT)
