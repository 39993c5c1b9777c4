source [file join $::env(FLOW_COMMON) open_stage.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(STAGE_OUT).rpt w]

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# each gate goes to the free site nearest the pad pin that it drives, in the rows of the core, and is held there
# so that global placement builds the rest around it; the placer otherwise sets it among its other loads
foreach pad_pin $::env(PAD_GATES) {
    lassign [split $pad_pin /] pad_name pin_name
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL"} {
        error "no pad $pad_name"
    }
    set pin [$pad findITerm $pin_name]
    set net [$pin getNet]
    if {$pin eq "NULL" || $net eq "NULL"} {
        error "$pad_pin is not connected"
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || [[$gate getMaster] isBlock] || [[$gate getMaster] isPad]} {
        error "no standard cell drives $pad_pin"
    }
    lassign [$pin getAvgXY] found target_x target_y
    if {!$found} {
        set box [$pin getBBox]
        set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set target_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]

    # obstacles within reach of the pin
    set reach [expr {round($::env(PAD_GATE_REACH) * $dbu)}]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {$inst eq $gate || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[overlaps $box [expr {$target_x - $reach}] [expr {$target_y - $reach}] \
                [expr {$target_x + $reach}] [expr {$target_y + $reach}]]} {
            lappend obstacles $box
        }
    }
    foreach blockage [$block getBlockages] {
        lappend obstacles [$blockage getBBox]
    }

    # nearest site of each row, then outwards along the row
    set best {}
    set best_distance -1
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        set dy [expr {abs($row_y + $height / 2 - $target_y)}]
        if {$dy > $reach || ($best_distance >= 0 && $dy >= $best_distance)} {
            continue
        }
        set site [[$row getSite] getWidth]
        set first [expr {round(($target_x - $width / 2.0 - [$row_box xMin]) / double($site))}]
        set last_site [expr {([$row_box xMax] - [$row_box xMin] - $width) / $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            set found 0
            foreach index [list [expr {$first - $step}] [expr {$first + $step}]] {
                if {$index < 0 || $index > $last_site} {
                    continue
                }
                set x [expr {[$row_box xMin] + $index * $site}]
                set free 1
                foreach box $obstacles {
                    if {[overlaps $box $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} {
                        set free 0
                        break
                    }
                }
                if {!$free} {
                    continue
                }
                set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best [list $x $row_y [$row getOrient]]
                    set best_distance $distance
                }
                set found 1
            }
            if {$found} {
                break
            }
        }
    }
    if {$best eq {}} {
        error "no free site within $::env(PAD_GATE_REACH) um of $pad_pin"
    }

    lassign $best x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM

    # the gate keeps the pad pin alone and a copy of it takes its other loads; an input that a pad within reach
    # drives reaches the copy through a buffer, so the nets between the pads hold two and three pins and repair
    # leaves them as they are
    if {[info exists ::env(PAD_GATE_BUFFER)] && $::env(PAD_GATE_BUFFER) ne ""} {
        set name [$gate getName]
        set output ""
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $gate && $iterm ne $pin} {
                incr loads
            }
        }
        if {$loads > 0} {
            set copy [odb::dbInst_create $block [$gate getMaster] ${name}_loads]
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set mterm_name [[$iterm getMTerm] getName]
                set in_net [$iterm getNet]
                set pad_driver ""
                foreach other [$in_net getITerms] {
                    if {[$other isOutputSignal] && [[[$other getInst] getMaster] isPad]} {
                        set pad_driver $other
                    }
                }
                if {$pad_driver ne ""} {
                    lassign [$pad_driver getAvgXY] found driver_x driver_y
                    if {!$found} {
                        set box [$pad_driver getBBox]
                        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
                        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    }
                    set span [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                    if {$span > $reach} {
                        puts $report "$name $mterm_name: [[$pad_driver getInst] getName] is\
[format %.0f [expr {$span / double($dbu)}]] um away, beyond reach, its net stays shared"
                        set pad_driver ""
                    }
                }
                if {$pad_driver ne ""} {
                    set short [odb::dbNet_create $block ${name}_${mterm_name}_pad]
                    $short setSigType SIGNAL
                    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PAD_GATE_BUFFER)] \
                        ${name}_${mterm_name}_buffer]
                    $pad_driver disconnect
                    $pad_driver connect $short
                    $iterm disconnect
                    $iterm connect $short
                    [$buffer findITerm A] connect $short
                    [$buffer findITerm X] connect $in_net
                    $short setDoNotTouch 1
                    puts $report "$name $mterm_name: [[$pad_driver getInst] getName] drives it alone, \
[$buffer getName] carries [$in_net getName] on"
                }
                [$copy findITerm $mterm_name] connect $in_net
            }
            set short [odb::dbNet_create $block ${name}_pad]
            $short setSigType SIGNAL
            $output disconnect
            $output connect $short
            $pin disconnect
            $pin connect $short
            [$copy findITerm [[$output getMTerm] getName]] connect $net
            $short setDoNotTouch 1
            puts $report "$name drives $pad_pin alone, [$copy getName] its $loads other loads"
            global_connect
        }
    }

    set line "[$gate getName] [[$gate getMaster] getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient,\
[format %.2f [expr {$best_distance / double($dbu)}]] um from $pad_pin"
    puts $line
    puts $report $line
}
close $report

source [file join $::env(FLOW_COMMON) save_stage.tcl]
