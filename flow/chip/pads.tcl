# pad order, west and east sides from north to south, north and south sides from west to east
set pad_order {
    IO_WEST {VDD in_ready in_valid in_start in_end in_data[7] in_data[6] in_data[5] in_data[4] IOVDD
             in_data[3] in_data[2] in_data[1] in_data[0] VSS}
    IO_EAST {VDD out_ready out_valid out_start out_end out_data[7] out_data[6] out_data[5] out_data[4] IOVDD
             out_data[3] out_data[2] out_data[1] out_data[0] IOVSS}
    IO_NORTH {VDD VSS IOVDD IOVSS spi_sck spi_cs_n spi_mosi spi_miso rst_n irq if_clk core_clk
              VDD VSS IOVSS}
    IO_SOUTH {VSS scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] VDD IOVDD IOVSS
              scan_out[0] scan_out[1] scan_out[2] scan_out[3] VSS}
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# supply pins of the pad cells
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# the platform's pad library has no corner site
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site corner_site -offset $io_offset

# supply pads by master and by the side that their name gives, in name order
set supply_pads {}
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
    set side [string tolower [string range $row 3 end]]
    foreach {net master} $supply_masters {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match *_${side}_* [$inst getName]]} {
                lappend found [$inst getName]
            }
        }
        dict set supply_pads $row $net [lsort -dictionary $found]
    }
}

# signal pads by the port on their pad pin
proc pad_of_port {block port} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [[$iterm getInst] getName]
        }
    }
    error "no pad cell drives or reads port $port"
}

# equal slots between the corners, each pad centred in its slot; the slot is wider than a pad so that an
# I/O filler stands between every two pads, because the kit's supply pads break its rules where they abut
set pad_width 80.0
set row_start [expr {$io_offset + $pad_depth}]
set row_length [expr {$die - 2 * $row_start}]
set slot [expr {floor($row_length / 15.0)}]
set first [expr {$row_start + floor(($row_length - 15 * $slot) / 2) + $slot / 2}]
set ring_pads {}
foreach {row names} $pad_order {
    set count 0
    foreach name $names {
        set centre [expr {$first + $count * $slot}]
        if {$row in {IO_WEST IO_EAST}} {
            set centre [expr {$die - $centre}]
        }
        set place [expr {round($centre - $pad_width / 2)}]
        if {[dict exists $supply_masters $name]} {
            set taken [dict get $supply_pads $row $name]
            if {![llength $taken]} {
                error "no $name pad left for $row"
            }
            set instance [lindex $taken 0]
            dict set supply_pads $row $name [lrange $taken 1 end]
        } else {
            set instance [pad_of_port $block $name]
        }
        place_pad -row $row -location $place $instance
        lappend ring_pads $instance
        incr count
    }
}
dict for {row nets} $supply_pads {
    dict for {net left} $nets {
        if {[llength $left]} {
            error "supply pads without a place on $row: $left"
        }
    }
}

# corners, fillers between pads, bond pads outside the pads
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 $ring_pads -offset [list 5.0 [expr {-$bond_depth}]]

# signal ports on Metal5 of their bond pads
# the bond pad stacks every metal from Metal2 to TopMetal2 under its opening, so a signal port there needs no
# pin above the signal layers; supply ports stay on TopMetal2
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $port_layer {*}$rect
        }
    }
}
remove_io_rows
global_connect
