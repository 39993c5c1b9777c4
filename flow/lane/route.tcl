set ::clock_tree_built 1
source [file join [file dirname [info script]] open_backend.tcl]
read_modes

set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_dont_use $::env(BACKEND_DONT_USE)

# diodes at the inputs
# the chip sees the lane through an abstract, so a long chip wire into a lane pin is never held to the gate
# area behind it, and a diode beside each input pin protects that gate
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set box [$bterm getBBox]
    set name "pin_diode_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$bterm getNet]
}
global_connect
detailed_placement

# global route
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $::env(GLOBAL_OUT).congestion.rpt

# repair on the routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental

# With SRAM_LEAF_BRANCH (SRAM, register pattern, least slack), each clock leaf of an SRAM's read registers that
# parts from the SRAM's branch above the SRAM's own leaf buffer, and whose read path has less setup slack than the
# least on the global routes, is hung from a copy of that leaf buffer on the same feed. The tree builder can part
# the SRAM from some of its registers at the root, where the derates act on about 1 ns of clock path on each side,
# and pessimism removal gives back only what the two paths share.
if {[info exists ::env(SRAM_LEAF_BRANCH)] && $::env(SRAM_LEAF_BRANCH) ne ""} {
    lassign $::env(SRAM_LEAF_BRANCH) macro pattern least

    proc clock_input {cell} {
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {[llength [get_property $pin clocks]]} {
                return $pin
            }
        }
        error "[get_full_name $cell] has no clock input"
    }
    proc net_driver {net} {
        return [get_pins -of_objects $net -filter "direction==output"]
    }
    # the nets from a clock pin up to the root
    proc upper_nets {pin} {
        set nets {}
        while {1} {
            set net [get_nets -of_objects $pin]
            lappend nets [get_full_name $net]
            set driver [net_driver $net]
            if {$driver eq ""} {
                return $nets
            }
            set pin [clock_input [get_cells -of_objects $driver]]
        }
    }
    proc read_slack {macro loads} {
        set path [lindex [find_timing_paths -from [get_cells $macro] -to [get_cells -of_objects $loads] -path_delay max] 0]
        return [get_property $path slack]
    }

    set sram_pin [get_pins $macro/$::env(SRAM_CLOCK_PIN)]
    set sram_leaf [get_cells -of_objects [net_driver [get_nets -of_objects $sram_pin]]]
    # The SRAM's tap buffers from the tree stage are passed over to its tree leaf. A copy of a tap is a weak
    # buffer on a long net, and left the moved registers 0.55 ns behind the SRAM.
    while {[get_property $sram_leaf ref_name] eq $::env(SRAM_TAP_BUFFER)} {
        set sram_leaf [get_cells -of_objects [net_driver [get_nets -of_objects [clock_input $sram_leaf]]]]
    }
    set feed [get_nets -of_objects [clock_input $sram_leaf]]
    set feed_loads [llength [get_pins -of_objects $feed -filter "direction==input"]]

    set leaves {}
    foreach register [all_registers -clock_pins] {
        if {[string match $pattern [get_full_name [get_cells -of_objects $register]]]} {
            dict lappend leaves [get_full_name [get_nets -of_objects $register]] $register
        }
    }
    if {![dict size $leaves]} {
        error "no register matches $pattern"
    }

    # each leaf driver moves onto the feed of the SRAM's leaf buffer, and the copy then takes them from there
    set inputs {}
    set kept {}
    foreach {name loads} $leaves {
        if {[get_full_name $feed] in [upper_nets [lindex $loads 0]]} {
            continue
        }
        set slack [read_slack $macro $loads]
        if {$slack >= $least} {
            continue
        }
        set driver [net_driver [get_nets -of_objects [lindex $loads 0]]]
        set input [clock_input [get_cells -of_objects $driver]]
        puts "$name: [llength $loads] registers at [format %.3f $slack] ns from $macro, moved from\
[get_full_name [get_nets -of_objects $input]] onto its branch"

        # the tree stage keeps its leaf drivers untouched, so the hold is lifted for the move only
        set cell [get_cells -of_objects $driver]
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
            lappend kept $cell
            unset_dont_touch $cell
        }
        set iterm [sta::sta_to_db_pin $input]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $feed]
        lappend inputs $input
    }
    # one copy drives up to 8 of them, and the feed takes one more load for each copy, under the kit's fanout
    # limit of 8
    set copies [expr {([llength $inputs] + 7) / 8}]

    # each copy takes a run of neighbouring leaves along the SRAM's pin edge, in groups of equal size
    set placed {}
    foreach input $inputs {
        lappend placed [list [lindex [[sta::sta_to_db_inst [get_cells -of_objects $input]] getLocation] 0] $input]
    }
    set inputs [lmap item [lsort -integer -index 0 $placed] {lindex $item 1}]
    set size [expr {$copies ? ([llength $inputs] + $copies - 1) / $copies : 0}]
    if {$feed_loads + $copies > 8} {
        error "[llength $inputs] read leaves of $macro to move onto [get_full_name $feed], which drives $feed_loads"
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
        set label [regsub -all {[^A-Za-z0-9]} $macro _]_read_branch
        if {$copy > 0} {
            append label _$copy
        }
        set group [lrange $inputs [expr {$copy * $size}] [expr {($copy + 1) * $size - 1}]]
        set buffer [insert_buffer -buffer_cell [get_property $sram_leaf ref_name] -load_pins $group \
            -buffer_name $label -net_name $label]
        set_dont_touch $buffer
    }
    if {[llength $inputs]} {
        if {$kept ne {}} {
            set_dont_touch $kept
        }
        estimate_parasitics -global_routing
        foreach {name loads} $leaves {
            puts "$name: [format %.3f [read_slack $macro $loads]] ns"
        }
    }
    puts "$macro: [llength $inputs] read leaves moved onto its branch"
}

# With SRAM_LEAF_LEAST (SRAM, register pattern, least lead, and optionally least slack), each clock leaf of an
# SRAM's read registers whose earliest register is behind the SRAM by less than the least, on the global routes,
# gets one more stage: the tree stage holds only the registers' mean, and its placement estimate misses an early
# leaf. A leaf that parts from the SRAM at the root can stand far enough behind it and still miss the least slack,
# because the derates act on the whole clock path on each side. The branch stage's moves delay the SRAM's clock and
# can leave such a leaf there, so it gets the stage too.
if {[info exists ::env(SRAM_LEAF_LEAST)] && $::env(SRAM_LEAF_LEAST) ne ""} {
    lassign $::env(SRAM_LEAF_LEAST) macro pattern least least_slack
    set sram_pin [get_pins $macro/$::env(SRAM_CLOCK_PIN)]
    set sram_arrival [get_property $sram_pin arrival_max_rise]
    set leaves {}
    foreach register [all_registers -clock_pins] {
        if {[string match $pattern [get_full_name [get_cells -of_objects $register]]]} {
            dict lappend leaves [get_full_name [get_nets -of_objects $register]] $register
        }
    }
    if {![dict size $leaves]} {
        error "no register matches $pattern"
    }
    set label_base [regsub -all {[^A-Za-z0-9]} $macro _]_read_leaf
    set index 0
    foreach {net loads} $leaves {
        set lead [expr {[tcl::mathfunc::min {*}[lmap load $loads {get_property $load arrival_max_rise}]] - $sram_arrival}]
        set path [lindex [find_timing_paths -from [get_cells $macro] -to [get_cells -of_objects $loads] -path_delay max] 0]
        set slack [get_property $path slack]
        if {$lead < $least || ($least_slack ne "" && $slack < $least_slack)} {
            set buffer [insert_buffer -buffer_cell $::env(SRAM_TAP_BUFFER) -load_pins $loads \
                -buffer_name ${label_base}_$index -net_name ${label_base}_$index]
            set_dont_touch $buffer
            puts "$net: [llength $loads] registers [format %.3f $lead] ns behind $macro at\
[format %.3f $slack] ns of slack, one more stage"
        }
        incr index
    }
    estimate_parasitics -global_routing
    set sram_arrival [get_property $sram_pin arrival_max_rise]
    set arrivals {}
    foreach register [all_registers -clock_pins] {
        if {[string match $pattern [get_full_name [get_cells -of_objects $register]]]} {
            lappend arrivals [expr {[get_property $register arrival_max_rise] - $sram_arrival}]
        }
    }
    puts "$macro: read registers [format %.3f [tcl::mathfunc::min {*}$arrivals]] to\
[format %.3f [tcl::mathfunc::max {*}$arrivals]] ns behind it,\
mean [format %.3f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] ns"
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning

# The lane's reset input reaches the reset synchroniser in func and, through the test bypass, every register in
# shift. Its shift-mode removal hold is repaired behind the bypass, because a delay cell at the port would also
# lengthen the func path that the chip times through the lane's view.
source [file join [file dirname [info script]] hold_free_ports.tcl]
if {$::hold_free_nets ne {}} {
    set_dont_touch $::hold_free_nets
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
if {$::hold_free_nets ne {}} {
    unset_dont_touch $::hold_free_nets
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(GLOBAL_OUT).congestion.rpt

# judge the global route
# the router has already stopped on any overflow, so only setup is judged here
estimate_parasitics -global_routing
write_reports $::env(GLOBAL_OUT)
write_db $::env(GLOBAL_OUT).odb
write_def $::env(GLOBAL_OUT).def
set setup_wns [sta::worst_slack -max]
if {$setup_wns < $::env(ROUTE_SETUP_FLOOR)} {
    error "setup slack [format %.3f $setup_wns] ns at global route is below $::env(ROUTE_SETUP_FLOOR) ns"
}

# antennas on the global routes
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $::env(GLOBAL_OUT).antenna.rpt

# detailed route
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_reports $::env(STAGE_OUT)

source [file join $::env(FLOW_COMMON) save_stage.tcl]
