# slack of every endpoint below one nanosecond, as a table that scripts/path_groups.py sorts into groups
# PATH_DELAY is max for setup (the default) or min for hold, CLOCK_TREE_BUILT=1 propagates the clocks, and SPEF
# takes the place of the placement estimate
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
puts $out "endpoint\tstartpoint\tclock\tslack_ns\tarrival_ns\trequired_ns"
set delay [expr {[info exists ::env(PATH_DELAY)] ? $::env(PATH_DELAY) : "max"}]
foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1.0] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set clock [get_property $path endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    puts $out [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $end $start $clock [get_property $path slack] \
        [get_property $path arrival] [get_property $path required]]
}
close $out
