# one corner of the routed chip, as sign-off reads it
foreach lib $::env(ARC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ARC_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(ARC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARC_SPEF)

# every timed path from spi_cs_n to spi_miso
set corner $::env(ARC_CORNER)
foreach path_type {max min} {
    set paths [find_timing_paths -path_delay $path_type -from [get_ports spi_cs_n] -to [get_ports spi_miso] \
        -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint]
    puts "paths from spi_cs_n to spi_miso, $path_type delay, $corner: [llength $paths]"
    foreach path $paths {
        set pins {}
        foreach point [get_property $path points] {
            lappend pins [get_full_name [get_property $point pin]]
        }
        puts [format "  %+.3f ns  %s" [get_property $path slack] [join $pins " "]]
    }
}

# the pad is enabled as spi_cs_n falls and released as it rises
set enable_pin [get_pins $::env(ARC_ENABLE_PIN)]
set failed 0
foreach {transition through} {enable -rise_through release -fall_through} {
    report_checks -path_delay max -from [get_ports spi_cs_n] $through $enable_pin -to [get_ports spi_miso] \
        -format full_clock_expanded -fields {slew cap} -digits 3
    set path [find_timing_paths -path_delay max -from [get_ports spi_cs_n] $through $enable_pin -to [get_ports spi_miso]]
    if {[llength $path] != 1} {
        puts "FAIL $transition $corner: no timed path through $::env(ARC_ENABLE_PIN)"
        incr failed
        continue
    }
    set points [get_property $path points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set slack [get_property $path slack]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts [format "%s %s %s: %.3f ns from pin to pin, slack %+.3f ns" $verdict $transition $corner $delay $slack]
    if {$slack < 0} {
        incr failed
    }
}

if {$failed} {
    exit 1
}
