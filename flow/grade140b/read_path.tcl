# worst read path of an SRAM, stage by stage, by whichever timer runs this
source [file join $::env(FLOW_COMMON) read_kit.tcl]
read_verilog $::env(READ_PATH_NETLIST)
link_design $::env(DESIGN_TOP)

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(READ_PATH_SPEF)

with_output_to_variable text {
    report_checks -path_delay max -from [get_cells $::env(READ_PATH_MACRO)] -to [get_cells $::env(READ_PATH_REGISTERS)] \
        -format full_clock_expanded -fields {slew cap input_pins} -digits 4
}
set out [open $::env(READ_PATH_REPORT) w]
puts $out $text
close $out
