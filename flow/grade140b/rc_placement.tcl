source [file join $::env(FLOW_COMMON) open_stage.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# the rate table: the instance of the table's master inside the rate controller
set table ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(RATE_TABLE_MASTER) && [string match $::env(RATE_CELLS) [$inst getName]]} {
        set table $inst
    }
}
if {$table eq ""} {
    error "no $::env(RATE_TABLE_MASTER) in $::env(RATE_CELLS)"
}
set table_box [$table getBBox]

# the lanes' rate controller pins
set lane_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LANE_MASTER)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match $::env(LANE_RC_PINS) [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lassign [center [$iterm getBBox]] x y
            lappend lane_pins [list $x $y]
        }
    }
}
if {[llength $lane_pins] == 0} {
    error "no lane pin matches $::env(LANE_RC_PINS)"
}

# the data path of the worst timing path between the two registers
set ends [find_timing_paths -from [get_cells $::env(PATH_FROM)] -to [get_cells $::env(PATH_TO)] -path_delay max]
if {[llength $ends] == 0} {
    error "no path from $::env(PATH_FROM) to $::env(PATH_TO)"
}
set start_inst [get_full_name [get_property [get_property [lindex $ends 0] startpoint] instance]]
set path_cells {}
foreach pin [[[lindex $ends 0] path] pins] {
    set name [get_full_name [get_property $pin instance]]
    if {[lsearch -exact $path_cells $name] < 0} {
        lappend path_cells $name
    }
    if {$name eq $start_inst} {
        break
    }
}
set path_slack [get_property [lindex $ends 0] slack]

# distance from a point to a box, in um
proc box_distance {x y box} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    expr {($dx + $dy) / $::dbu}
}

proc nearest_pin {x y} {
    set best -1
    foreach pin $::lane_pins {
        lassign $pin px py
        set distance [expr {(abs($px - $x) + abs($py - $y)) / $::dbu}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

proc figures {label names} {
    global block dbu table_box
    set insts {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name"
        }
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lappend insts $inst
    }
    set count [llength $insts]
    if {$count == 0} {
        error "$label: no cells"
    }

    # box, centroid and spread of the cell centres
    set sum_x 0.0
    set sum_y 0.0
    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach inst $insts {
        lassign [center [$inst getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set spread 0.0
    set to_table 0.0
    set to_pins 0.0
    foreach inst $insts {
        lassign [center [$inst getBBox]] x y
        set spread [expr {$spread + hypot($x - $cx, $y - $cy) / $dbu}]
        set to_table [expr {$to_table + [box_distance $x $y $table_box]}]
        set to_pins [expr {$to_pins + [nearest_pin $x $y]}]
    }

    # signal nets that these cells drive, for the path only those into another of its cells: placed length by
    # pins, routed length where wired
    set members [dict create]
    foreach inst $insts {
        dict set members [$inst getName] 1
    }
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
                continue
            }
            set inside [expr {$label ne "path"}]
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [dict exists $members [[$load getInst] getName]]} {
                    set inside 1
                }
            }
            if {$inside} {
                dict set nets [$net getName] $net
            }
        }
    }
    set hpwl_total 0.0
    set hpwl_max 0.0
    set routed_total 0.0
    set routed_max 0.0
    set routed_nets 0
    dict for {name net} $nets {
        set nx0 1e18
        set ny0 1e18
        set nx1 -1e18
        set ny1 -1e18
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getBBox]] x y
            set nx0 [expr {min($nx0, $x)}]
            set ny0 [expr {min($ny0, $y)}]
            set nx1 [expr {max($nx1, $x)}]
            set ny1 [expr {max($ny1, $y)}]
        }
        foreach bterm [$net getBTerms] {
            lassign [center [$bterm getBBox]] x y
            set nx0 [expr {min($nx0, $x)}]
            set ny0 [expr {min($ny0, $y)}]
            set nx1 [expr {max($nx1, $x)}]
            set ny1 [expr {max($ny1, $y)}]
        }
        set hpwl [expr {($nx1 - $nx0 + $ny1 - $ny0) / $dbu}]
        set hpwl_total [expr {$hpwl_total + $hpwl}]
        set hpwl_max [expr {max($hpwl_max, $hpwl)}]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set length [expr {[$wire getLength] / $dbu}]
            set routed_total [expr {$routed_total + $length}]
            set routed_max [expr {max($routed_max, $length)}]
            incr routed_nets
        }
    }
    set routed [expr {$routed_nets > 0}]
    return [list $label $count \
        [format %.0f [expr {$x0 / $dbu}]] [format %.0f [expr {$y0 / $dbu}]] \
        [format %.0f [expr {$x1 / $dbu}]] [format %.0f [expr {$y1 / $dbu}]] \
        [format %.4f [expr {($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu / 1e6}]] \
        [format %.0f [expr {$cx / $dbu}]] [format %.0f [expr {$cy / $dbu}]] \
        [format %.1f [expr {$spread / $count}]] [format %.1f [expr {$to_table / $count}]] \
        [format %.1f [expr {$to_pins / $count}]] [dict size $nets] \
        [format %.0f $hpwl_total] [format %.1f $hpwl_max] \
        [expr {$routed ? [format %.0f $routed_total] : "-"}] [expr {$routed ? [format %.1f $routed_max] : "-"}]]
}

set rate_cells {}
foreach inst [$block getInsts] {
    if {[string match $::env(RATE_CELLS) [$inst getName]]} {
        lappend rate_cells [$inst getName]
    }
}

set out [open $::env(STAGE_OUT) w]
puts $out [join {build cells count x0_um y0_um x1_um y1_um box_mm2 centroid_x_um centroid_y_um mean_to_centroid_um \
    mean_to_table_um mean_to_rc_pin_um nets hpwl_um hpwl_max_um routed_um routed_max_um} "\t"]
puts $out [join [concat $::env(RATE_LABEL) [figures rate $rate_cells]] "\t"]
puts $out [join [concat $::env(RATE_LABEL) [figures path $path_cells]] "\t"]
close $out

# the table and lane pins once, for the record
lassign [center $table_box] tx ty
puts "table [$table getName] centre [format %.0f [expr {$tx / $dbu}]] [format %.0f [expr {$ty / $dbu}]],\
[llength $lane_pins] lane pins $::env(LANE_RC_PINS)"
puts "path [format %.3f $path_slack] ns on the placement estimate: [join $path_cells { }]"
