source [file join $::env(FLOW_COMMON) open_stage.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set column [expr {round($::env(SCAN_COLUMN) * $dbu)}]

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc place_near {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# a lockup latch, open while the launching clock is low, holds the bit for half a cycle where the chain passes
# from one clock tree to another
proc lockup_latch {block data launch} {
    global tie_net lockups
    set db [ord::get_db]
    if {$tie_net eq ""} {
        set tie [odb::dbInst_create $block [$db findMaster $::env(SCAN_TIE_HIGH)] scan_tie_high]
        place_near $tie $launch
        set tie_net [odb::dbNet_create $block scan_lockup_release]
        [$tie findITerm L_HI] connect $tie_net
    }
    set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP)] "scan_lockup_$lockups"]
    place_near $latch $launch
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect [pin_net $launch CLK]
    [$latch findITerm RESET_B] connect $tie_net
    set output [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
    [$latch findITerm Q] connect $output
    incr lockups
    return $output
}

# the tree a clock net hangs on: traced back through clock gates and inverters to a pad or a clock mux
proc clock_tree {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set gate [$inst findITerm GCLK]
        if {$gate ne "NULL" && [$gate getNet] eq $net} {
            set net [pin_net $inst CLK]
        } elseif {[string match $::env(SCAN_INVERTERS) [[$inst getMaster] getName]]} {
            set net [pin_net $inst A]
        } else {
            return [$net getName]
        }
    }
}

# a flop whose clock passes an odd number of inverters takes the falling edge
proc falling_edge {net} {
    set falling 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return $falling
        }
        set inst [$driver getInst]
        set gate [$inst findITerm GCLK]
        if {$gate ne "NULL" && [$gate getNet] eq $net} {
            set net [pin_net $inst CLK]
        } elseif {[string match $::env(SCAN_INVERTERS) [[$inst getMaster] getName]]} {
            set falling [expr {!$falling}]
            set net [pin_net $inst A]
        } else {
            return $falling
        }
    }
}

# the net a signal comes from, ahead of the buffers that placement put on it
proc source_net {net} {
    set driver [net_driver $net]
    while {$driver ne "" && [string match $::env(SCAN_BUFFERS) [[[$driver getInst] getMaster] getName]]} {
        set net [pin_net [$driver getInst] A]
        set driver [net_driver $net]
    }
    return $net
}

# chain ends: each scan input's core net and the test_mode gate ahead of each scan output pad
set test_net [pin_net [$block findInst $::env(SCAN_TEST_PAD)] p2c]
set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
    set head [pin_net [$block findInst [format $::env(SCAN_IN_PAD) $chain]] p2c]
    set gate [[net_driver [source_net [pin_net [$block findInst [format $::env(SCAN_OUT_PAD) $chain]] c2p]]] getInst]
    if {![string match $::env(SCAN_GATE) [[$gate getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$gate getName], not by a test_mode gate"
    }
    set tail ""
    foreach pin {A B} {
        set iterm [$gate findITerm $pin]
        if {$iterm ne "NULL" && [source_net [$iterm getNet]] ne $test_net} {
            set tail $iterm
        }
    }
    if {$tail eq ""} {
        error "scan_out\[$chain\] is not gated by test_mode"
    }
    dict set chains $chain head $head
    dict set chains $chain tail $tail
}

# loads of a net, seen through the buffers that placement put on it
proc buffered_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match $::env(SCAN_BUFFERS) [[$inst getMaster] getName]]} {
            lappend loads {*}[buffered_loads [pin_net $inst X]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# buffers left without a load once a chain is cut open
proc remove_dead_buffers {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match $::env(SCAN_BUFFERS) [[$inst getMaster] getName]]} {
            continue
        }
        set output [pin_net $inst X]
        remove_dead_buffers $output
        set used 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                incr used
            }
        }
        if {!$used && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
}

# the lane on each chain, from its scan_in pin behind the chain's input
set lane_length $::env(SCAN_LANE_LENGTH)
foreach chain [dict keys $chains] {
    dict set chains $chain lane ""
    dict set chains $chain length 0
    foreach iterm [buffered_loads [dict get $chains $chain head]] {
        if {[[$iterm getMTerm] getName] eq "scan_in"} {
            dict set chains $chain lane $iterm
            dict set chains $chain length $lane_length
        }
    }
}

# scan flops by clock tree
set flops {}
set clock_of {}
set tree_of {}
set falling {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    lappend flops $inst
    set net [pin_net $inst CLK]
    dict set clock_of $inst [$net getName]
    dict set tree_of $inst [clock_tree $net]
    dict set falling $inst [falling_edge $net]
}

# a flop whose output feeds only the data pin of one flop of the same tree goes right before it, so that no
# synchroniser stage ever drives the chain
set next {}
set previous {}
foreach inst $flops {
    set net [pin_net $inst Q]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set sink [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || $sink eq $inst || [$sink findITerm SCD] eq "NULL"} {
        continue
    }
    if {[dict get $tree_of $sink] ne [dict get $tree_of $inst] || [dict exists $previous $sink]} {
        continue
    }
    dict set next $inst $sink
    dict set previous $sink $inst
}

# runs of linked flops
set runs {}
set taken {}
foreach inst $flops {
    if {[dict exists $previous $inst] || [dict exists $taken $inst]} {
        continue
    }
    set run {}
    while {1} {
        lappend run $inst
        dict set taken $inst 1
        if {![dict exists $next $inst] || [dict exists $taken [dict get $next $inst]]} {
            break
        }
        set inst [dict get $next $inst]
    }
    lappend runs $run
}
foreach inst $flops {
    if {![dict exists $taken $inst]} {
        set run {}
        while {![dict exists $taken $inst]} {
            lappend run $inst
            dict set taken $inst 1
            set inst [dict get $next $inst]
        }
        lappend runs $run
    }
}

# trees ordered by size, largest first, and within a tree serpentine columns from west to east
set groups {}
foreach run $runs {
    dict lappend groups [dict get $tree_of [lindex $run 0]] $run
}
set ranked {}
dict for {tree members} $groups {
    set size 0
    foreach run $members {
        incr size [llength $run]
    }
    lappend ranked [list $size $tree]
}
set trees [lmap item [lsort -integer -decreasing -index 0 $ranked] {lindex $item 1}]
set order {}
foreach tree $trees {
    set keyed {}
    foreach run [dict get $groups $tree] {
        lassign [[lindex $run 0] getLocation] x y
        set slot [expr {$x / $column}]
        lappend keyed [list $slot [expr {$slot % 2 == 0 ? $y : -$y}] $run]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order $item
    }
}

# shares: each run goes to the shortest chain, counting each lane's own chain, so that the longest chain is
# as short as it can be; a run is never split
set share {}
foreach chain [dict keys $chains] {
    dict set share $chain {}
}
set counts [lmap item $order {llength [lindex $item 2]}]
set total [tcl::mathop::+ {*}$counts]
set level [dict create]
foreach chain [dict keys $chains] {
    dict set level $chain [dict get $chains $chain length]
}
foreach item $order {
    set shortest ""
    foreach chain [dict keys $chains] {
        if {$shortest eq "" || [dict get $level $chain] < [dict get $level $shortest]} {
            set shortest $chain
        }
    }
    dict lappend share $shortest {*}[lindex $item 2]
    dict incr level $shortest [llength [lindex $item 2]]
}

# a falling-edge flop shares its tree with the rising-edge flops, so it needs no lockup latch, but it must sit
# between two rising-edge flops of its own tree: next to a lockup latch or at a chain's end it would take or
# give its bit on the edge where the latch opens or the tester drives and samples
proc single_rising {inst} {
    global falling next previous
    return [expr {![dict get $falling $inst] && ![dict exists $next $inst] && ![dict exists $previous $inst]}]
}

foreach chain [dict keys $share] {
    set members [dict get $share $chain]
    set fixed {}
    set start 0
    while {$start < [llength $members]} {
        set tree [dict get $tree_of [lindex $members $start]]
        set end $start
        while {$end + 1 < [llength $members] && [dict get $tree_of [lindex $members [expr {$end + 1}]]] eq $tree} {
            incr end
        }
        set segment [lrange $members $start $end]
        if {[dict get $falling [lindex $segment 0]]} {
            set index [lsearch -exact [lmap inst $segment {single_rising $inst}] 1]
            if {$index < 0} {
                error "no rising-edge flop of tree $tree can lead [lindex $segment 0]"
            }
            set segment [concat [list [lindex $segment $index]] [lreplace $segment $index $index]]
        }
        if {[dict get $falling [lindex $segment end]]} {
            set index [lindex [lsearch -all -exact [lmap inst $segment {single_rising $inst}] 1] end]
            if {$index eq "" || $index == 0} {
                error "no rising-edge flop of tree $tree can follow [lindex $segment end]"
            }
            set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
        }
        lappend fixed {*}$segment
        set start [expr {$end + 1}]
    }
    dict set share $chain $fixed
}

# stitch: the chain's input, its share of flops with a lockup latch at each change of tree, then the lane or
# the test_mode gate
set tie_net ""
set lockups 0
set report [open $::env(STAGE_OUT).rpt w]
foreach chain [dict keys $chains] {
    set members [dict get $share $chain]
    set lane [dict get $chains $chain lane]
    set tail [dict get $chains $chain tail]
    set end [expr {$lane ne "" ? $lane : $tail}]
    puts [format "chain %d: %d chip flops%s" $chain [llength $members] [expr {$lane ne "" ? " ahead of [[$lane getInst] getName]" : ""}]]
    if {![llength $members]} {
        continue
    }

    $end disconnect
    set data [dict get $chains $chain head]
    set last ""
    set latches 0
    foreach inst $members {
        if {$last ne "" && [dict get $tree_of $last] ne [dict get $tree_of $inst]} {
            set data [lockup_latch $block $data $last]
            incr latches
        }
        [$inst findITerm SCD] connect $data
        set data [pin_net $inst Q]
        if {$data eq "NULL"} {
            set data [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $data
        }
        set last $inst
    }
    # a lane on another tree than the share's last flop takes its bit through a lockup latch too
    if {$lane ne "" && [clock_tree [pin_net [$lane getInst] core_clk]] ne [dict get $tree_of $last]} {
        set data [lockup_latch $block $data $last]
    }
    $end connect $data
    remove_dead_buffers [dict get $chains $chain head]

    # chains without a lane end at the gate, and the scan shift check compares this report with its trace
    if {$lane eq ""} {
        puts $report "chain scan_in\[$chain\] to scan_out\[$chain\]"
        puts $report "flops [llength $members]"
        puts $report "lockup latches $latches"
        puts $report "first [[lindex $members 0] getName]"
        puts $report "last [$last getName]"
    }
}
close $report

global_connect

set summary [open $::env(STAGE_OUT).summary.rpt w]
foreach chain [dict keys $chains] {
    puts $summary [format "chain %d: %d flops (lane %d, chip %d)" $chain [dict get $level $chain] \
        [dict get $chains $chain length] [llength [dict get $share $chain]]]
}
foreach tree $trees {
    puts $summary [format "clock tree %s: %d flops" $tree [tcl::mathop::+ {*}[lmap run [dict get $groups $tree] {llength $run}]]]
}
puts $summary "chip flops $total, falling-edge [tcl::mathop::+ {*}[dict values $falling]], clock trees [llength $trees], lockup latches $lockups"
close $summary
puts "chip flops $total on [llength $trees] clock trees, $lockups lockup latches"

source [file join $::env(FLOW_COMMON) save_stage.tcl]
