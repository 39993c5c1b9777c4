// read ahead of the testbench, so that it probes the lane ports through the lane instances of a final netlist
`define RESET_XCHECK_NETLIST
