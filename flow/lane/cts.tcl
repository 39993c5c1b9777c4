source [file join [file dirname [info script]] open_backend.tcl]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_dont_use $::env(BACKEND_DONT_USE)
source $::env(CTS_HOOK)

# port buffers
# every switching port gets a buffer beside its pin, so that the chip and the lane's logic each see one known
# cell at every lane pin
buffer_ports

# tree
# every buffer drives at most eight sinks, since the kit's fanout limit of 8 holds on clock nets too
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
report_cts -out_file $::env(STAGE_OUT).cts.rpt

# SRAM clock taps
# the tree leaves the SRAM clock pins up to 0.2 ns ahead of the registers at slow, which spends the lane's skew
# share, so each SRAM pin that leads the registers' mean arrival by more than the tolerance gets buffers of its own
# An SRAM named in SRAM_LEADS, with a register pattern and the least and most lead, is measured against those
# registers' mean instead: a scheduled offset for a read path that its clock-to-output leaves short.
estimate_parasitics -placement
set leads [expr {[info exists ::env(SRAM_LEADS)] ? $::env(SRAM_LEADS) : {}}]
proc mean_arrival {pattern} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock] && [string match $pattern [get_full_name $cell]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        error "no register matches $pattern"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set mean [mean_arrival *]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    set pin [get_pins [$inst getName]/$::env(SRAM_CLOCK_PIN)]
    set reference $mean
    set limit $::env(SRAM_TAP_TOLERANCE)
    set delays 0
    foreach {macro pattern least most} $leads {
        if {$macro ne [$inst getName]} {
            continue
        }
        set limit $most

        # registers that the tree clocks too close to the SRAM get a buffer of their own on each leaf net
        set lead [expr {[mean_arrival $pattern] - [get_property $pin arrival_max_rise]}]
        while {$lead < $least && $delays < 2} {
            set leaves {}
            foreach register [all_registers -clock_pins] {
                set cell [get_cells -of_objects $register]
                if {[string match $pattern [get_full_name $cell]]} {
                    dict lappend leaves [get_full_name [get_nets -of_objects $register]] $register
                }
            }
            foreach {net loads} $leaves {
                set label ${name}_read_clock_${delays}_[dict size $leaves]_[lsearch [dict keys $leaves] $net]
                set buffer [insert_buffer -buffer_cell $::env(SRAM_TAP_BUFFER) -load_pins $loads \
                    -buffer_name $label -net_name $label]
                set_dont_touch $buffer
            }
            estimate_parasitics -placement
            set lead [expr {[mean_arrival $pattern] - [get_property $pin arrival_max_rise]}]
            incr delays
        }
        set reference [mean_arrival $pattern]
    }
    set lead [expr {$reference - [get_property $pin arrival_max_rise]}]
    set taps 0
    while {$lead > $limit && $taps < 3} {
        set buffer [insert_buffer -buffer_cell $::env(SRAM_TAP_BUFFER) -load_pins $pin \
            -buffer_name ${name}_clock_tap -net_name ${name}_clock_tap]
        set_dont_touch $buffer
        estimate_parasitics -placement
        set lead [expr {$reference - [get_property $pin arrival_max_rise]}]
        incr taps
    }
    puts "[$inst getName]: $taps tap buffers, $delays register delay stages, [format %.3f $lead] ns ahead of its registers' mean"
}

# constraints again, now against the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# repair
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
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $::env(STAGE_OUT)
write_reports $reports
file delete $reports.clock.rpt
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 >> $reports.clock.rpt
    report_clock_skew -corner $corner -digits 3 >> $reports.clock.rpt
}
report_design_area > $reports.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt

source [file join $::env(FLOW_COMMON) save_stage.tcl]
