# setup slack of every register endpoint at the slow corner, written as a table for scripts/path_groups.py, which
# sorts them into the groups of the 140 MHz grade
# STAGE_IN: a database; REPORT_SDC: the mode's constraints; CLOCK_TREE_BUILT=1 for a database with its trees;
# SPEF: parasitics to read in place of the placement estimate; STAGE_OUT: the table
source [file join $::env(FLOW_COMMON) read_kit.tcl]
read_db $::env(STAGE_IN)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(RC_TCL)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set out [open $::env(STAGE_OUT) w]
puts $out "endpoint\tstartpoint\tslack_ns\tarrival_ns\trequired_ns"
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f" $end $start [get_property $path slack] \
        [get_property $path arrival] [get_property $path required]]
}
close $out
