source [file join $::env(FLOW_COMMON) read_kit.tcl]
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(ECO_PAD_MASTER)]

# the pad cell on the port
set pad NULL
foreach iterm [[[$block findBTerm $::env(ECO_PORT)] getNet] getITerms] {
    if {[string match $::env(PAD_CELLS) [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq $::env(ECO_PAD_PIN)} {
        set pad [$iterm getInst]
    }
}
if {$pad eq "NULL"} {
    error "no pad cell drives port $::env(ECO_PORT)"
}
set name [$pad getName]
set old_master [[$pad getMaster] getName]
set location [$pad getLocation]
set orient [$pad getOrient]
set status [$pad getPlacementStatus]
if {[$master getWidth] != [[$pad getMaster] getWidth] || [$master getHeight] != [[$pad getMaster] getHeight]} {
    error "$old_master and [$master getName] differ in outline"
}

# connections by pin name, with the special flag of the pad ring's nets
set connections {}
foreach iterm [$pad getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet] [$iterm isSpecial]
    }
}

# the data pin moves, so the wire of the net on it is taken off and routed again
set data_net [[$pad findITerm $::env(ECO_DATA_PIN)] getNet]
if {[$data_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$data_net getWire]
}

# the new master in the same slot
# The database swaps masters only where their pin counts match, and the tri-state pad has one pin more, so the pad
# is removed and placed again under its name, in its slot and orientation, with its connections.
if {[llength [[$pad getMaster] getMTerms]] == [llength [$master getMTerms]]} {
    if {![$pad swapMaster $master]} {
        error "master swap of $name refused"
    }
    set how "swapped"
} else {
    odb::dbInst_destroy $pad
    set pad [odb::dbInst_create $block $master $name]
    $pad setOrient $orient
    $pad setLocation {*}$location
    $pad setPlacementStatus $status
    foreach {pin net special} $connections {
        set iterm [$pad findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$master getName] has no pin $pin"
        }
        $iterm connect $net
        if {$special} {
            $iterm setSpecial
        }
    }
    set how "placed again"
}

set dbu [$block getDbUnitsPerMicron]
set report [open $::env(STAGE_OUT).rpt w]
puts $report "pad $name $old_master -> [[$pad getMaster] getName] $how at [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $orient $status"
puts $report "rerouted $::env(ECO_DATA_PIN) [$data_net getName]"
close $report

source [file join $::env(FLOW_COMMON) save_stage.tcl]
