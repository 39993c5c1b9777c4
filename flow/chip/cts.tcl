source [file join [file dirname [info script]] .. lane open_backend.tcl]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
# wire values of the estimates from two layers' values, unless the wire file gives its own
if {[llength $::env(WIRE_LAYERS)] == 2} {
    set_wire_rc -signal -layer [lindex $::env(WIRE_LAYERS) 0]
    set_wire_rc -clock -layer [lindex $::env(WIRE_LAYERS) 1]
}
set_dont_use $::env(BACKEND_DONT_USE)
source $::env(CTS_HOOK)

set block [ord::get_db_block]

# core_clk pad output
set core_root ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin getIoType] eq "OUTPUT" && [$pin getSigType] eq "SIGNAL"} {
                set core_root [$pin getNet]
            }
        }
    }
}
if {$core_root eq ""} {
    error "no pad drives the core_clk tree"
}

# test clock inputs off the trees
# each test clock mux takes the core_clk pad on its second input for shift mode. Left on, that input makes the
# if_clk and spi_sck trees branches of core_clk, balanced to the lane flops at about 3 ns, so the inputs are taken
# off while the trees are built and tapped from the core_clk tree afterwards.
set test_inputs {}
foreach iterm [$core_root getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(TEST_CLOCK_MUX)} {
        lappend test_inputs $iterm
    }
}
foreach iterm $test_inputs {
    $iterm disconnect
}
puts "[llength $test_inputs] test clock inputs taken off [$core_root getName]"

# the tree builder moves gates of the clock network, so a mux that clocks an output register is held beside it
foreach name [concat $::env(OUTPUT_CLOCK_MUXES) $::env(PAD_CLOCK_MUXES)] {
    [$block findInst $name] setPlacementStatus FIRM
}

# trees
# the lanes are sinks with the clock latency of their timing view, so the chip's registers and tables are
# balanced to the lane flops rather than to the lane clock pins
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
report_cts -out_file $::env(STAGE_OUT).cts.rpt
foreach name [concat $::env(OUTPUT_CLOCK_MUXES) $::env(PAD_CLOCK_MUXES)] {
    [$block findInst $name] setPlacementStatus PLACED
}
estimate_parasitics -placement

# output registers beside their clock mux
# spi_miso is launched on the falling edge with about 0.5 ns to spare at slow, so a register of the mux's domain
# that launches an output port gets its clock driver fed straight from the mux, which stands beside it
foreach name $::env(OUTPUT_CLOCK_MUXES) {
    set root [[[$block findInst $name] findITerm X] getNet]
    set domain [get_name [lindex [get_property [get_pins $name/A0] clocks] 0]]
    set launchers [lmap pin [get_fanin -to [all_outputs] -startpoints_only -flat] {get_full_name $pin}]
    foreach pin [all_registers -clock $domain -clock_pins] {
        if {[get_full_name $pin] ni $launchers} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set clock [[sta::sta_to_db_inst $cell] findITerm [get_property $pin lib_pin_name]]
        set loads [[$clock getNet] getITerms]
        set driver ""
        foreach iterm $loads {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [llength $loads] != 2 || [[$driver getMaster] getName] in [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $root
            }
        }
        puts "[get_full_name $cell]: clock driver [$driver getName] fed from [$root getName]"
    }
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# mean arrival at the chip's own core_clk registers, which the tree levels with the lane flops
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend registers [arrival $pin]
    }
}
set core_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts [format "core_clk registers: %d, mean arrival %.3f ns" [llength $registers] $core_mean]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LANE_MASTER)} {
        puts [format "%s clock pin: %.3f ns" [$inst getName] [arrival [get_pins [$inst getName]/core_clk]]]
    }
}

# lane clock taps
# Where LANE_CLOCK_REPORT names the lane's clock report, each lane clock pin is delayed by buffers until the lane's
# flops, the lane's own mean insertion at slow later, stand level with the chip's registers. The tree builder
# takes that latency from the lane's timing view and left the lane flops about 0.2 ns ahead of them.
if {[info exists ::env(LANE_CLOCK_REPORT)] && $::env(LANE_CLOCK_REPORT) ne ""} {
    set lane_latency ""
    set report [open $::env(LANE_CLOCK_REPORT)]
    foreach line [split [read $report] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "slow_1p08V_125C" && [lindex $fields 1] eq "core_clk"} {
            set lane_latency [lindex $fields 5]
        }
    }
    close $report
    if {![string is double -strict $lane_latency]} {
        error "no slow core_clk insertion in $::env(LANE_CLOCK_REPORT)"
    }
    # the lanes' lead on the chip's registers where the placement estimate and the extraction disagree by level
    set lane_lead 0
    if {[info exists ::env(LANE_CLOCK_TAP_LEAD)] && $::env(LANE_CLOCK_TAP_LEAD) ne ""} {
        set lane_lead $::env(LANE_CLOCK_TAP_LEAD)
        if {![string is double -strict $lane_lead]} {
            error "LANE_CLOCK_TAP_LEAD is not a number: $lane_lead"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(LANE_MASTER)} {
            continue
        }
        set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
        set pin [get_pins [$inst getName]/core_clk]
        set wanted [expr {$core_mean - $lane_latency - $lane_lead}]
        set taps 0
        while {$wanted - [arrival $pin] > $::env(LANE_CLOCK_TAP_TOLERANCE) && $taps < 4} {
            set buffer [insert_buffer -buffer_cell $::env(LANE_CLOCK_TAP_BUFFER) -load_pins $pin \
                -buffer_name ${name}_clock_tap_$taps -net_name ${name}_clock_tap_$taps]
            set_dont_touch $buffer
            estimate_parasitics -placement
            incr taps
        }
        puts [format "%s clock pin: %d tap buffers, %.3f ns, wanted %.3f ns" [$inst getName] $taps [arrival $pin] $wanted]
    }
}

# the core_clk tree's buffers and the nets that they drive
set tree_masters [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
set tree_nets [list $core_root]
set taps {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    foreach iterm [[lindex $tree_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $tree_masters} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                lappend tree_nets [$pin getNet]
                lappend taps $inst $pin
            }
        }
    }
}

# test clock taps
# in shift mode a domain behind its mux should see the clock level with the core registers, so its test input
# must arrive earlier than the core registers by the domain's own tree below the mux
foreach iterm $test_inputs {
    set mux [$iterm getInst]
    set name [$mux getName]
    set select [get_pins $name/A0]
    set domain [lindex [get_property $select clocks] 0]
    set arrivals {}
    foreach pin [all_registers -clock [get_name $domain] -clock_pins] {
        if {[arrival $pin] < [get_property $domain period] / 2} {
            lappend arrivals [arrival $pin]
        }
    }
    set domain_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set wanted [expr {$core_mean - $domain_mean + [arrival $select]}]

    # source net, the latest tree net within reach that is not later than wanted, else the pad's own net
    lassign [$mux getLocation] mux_x mux_y
    set source $core_root
    foreach pin [$core_root getITerms] {
        if {[$pin isOutputSignal]} {
            set source_place [$pin getInst]
            set source_arrival [arrival [get_pins [$source_place getName]/[[$pin getMTerm] getName]]]
        }
    }
    foreach {inst output} $taps {
        lassign [$inst getLocation] x y
        if {(abs($x - $mux_x) + abs($y - $mux_y)) / double([$block getDbUnitsPerMicron]) > $::env(TEST_CLOCK_TAP_REACH)} {
            continue
        }
        set tap_arrival [arrival [get_pins [$inst getName]/[[$output getMTerm] getName]]]
        if {$tap_arrival <= $wanted && $tap_arrival > $source_arrival} {
            set source [$output getNet]
            set source_arrival $tap_arrival
            set source_place $inst
        }
    }
    $iterm connect $source
    estimate_parasitics -placement

    # tap line
    # buffers go in one at a time before the test input until it arrives within half a buffer's delay of wanted.
    # The first stands beside the source's driver, so that the tree net takes no long branch, the rest beside the mux.
    set test_pin [get_pins $name/[[$iterm getMTerm] getName]]
    set lead [expr {$wanted - [arrival $test_pin]}]
    set step [expr {2 * $::env(TEST_CLOCK_TAP_TOLERANCE)}]
    set prefix [regsub -all {[^A-Za-z0-9]} $name _]_test_tap
    set count 0
    while {$lead > $step / 2 && $count < $::env(TEST_CLOCK_TAP_MAX_BUFFERS)} {
        set place [expr {$count == 0 ? $source_place : $mux}]
        set x [expr {[[$place getBBox] xCenter] / double([$block getDbUnitsPerMicron])}]
        set y [expr {[[$place getBBox] yCenter] / double([$block getDbUnitsPerMicron])}]
        set buffer [insert_buffer -buffer_cell $::env(TEST_CLOCK_TAP_BUFFER) -load_pins $test_pin -location [list $x $y] \
            -buffer_name $prefix -net_name $prefix]
        set_dont_touch $buffer
        estimate_parasitics -placement
        set step [expr {$lead - ($wanted - [arrival $test_pin])}]
        set lead [expr {$wanted - [arrival $test_pin]}]
        incr count
    }
    puts [format "%s: %s domain mean %.3f ns, test input wanted at %.3f ns, tapped from %s at %.3f ns through %d buffers, %+.3f ns off" \
        $name [get_name $domain] $domain_mean $wanted [$source getName] $source_arrival $count [expr {-$lead}]]
}

# table clock taps
# a table clock pin that leads the core registers' mean by more than the tolerance gets buffers of its own
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $::env(LANE_MASTER)} {
        continue
    }
    set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    set pin [get_pins [$inst getName]/$::env(SRAM_CLOCK_PIN)]
    set lead [expr {$core_mean - [arrival $pin]}]
    set count 0
    while {$lead > $::env(SRAM_TAP_TOLERANCE) && $count < 3} {
        set buffer [insert_buffer -buffer_cell $::env(SRAM_TAP_BUFFER) -load_pins $pin \
            -buffer_name ${name}_clock_tap -net_name ${name}_clock_tap]
        set_dont_touch $buffer
        estimate_parasitics -placement
        set lead [expr {$core_mean - [arrival $pin]}]
        incr count
    }
    puts [format "%s: %d tap buffers, %.3f ns ahead of the core registers' mean" [$inst getName] $count $lead]
}

# constraints again, now against the built trees
read_modes
estimate_parasitics -placement

# repair
# slew and load are repaired with a margin, since sign-off times the slow corner at 1.12 times the extracted
# capacitance, which took the long test_mode net to the scan_out pads past the cells' slew limit
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $::env(STAGE_OUT)
write_reports $reports
file delete $reports.clock.rpt
foreach corner {slow fast slow_shift fast_shift} {
    report_clock_latency -corner $corner -digits 3 >> $reports.clock.rpt
}
report_design_area > $reports.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.rpt

source [file join $::env(FLOW_COMMON) save_stage.tcl]
