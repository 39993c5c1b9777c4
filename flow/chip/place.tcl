source [file join $::env(FLOW_COMMON) open_stage.tcl]

set_routing_layers -signal $::env(SIGNAL_LAYERS)
# wire values of the estimates from two layers' values, unless the wire file gives its own
if {[llength $::env(WIRE_LAYERS)] == 2} {
    set_wire_rc -signal -layer [lindex $::env(WIRE_LAYERS) 0]
    set_wire_rc -clock -layer [lindex $::env(WIRE_LAYERS) 1]
}

# spi logic in the north strip east of the resume table, beside its clock mux
# placed freely, the SPI registers follow the register file into the east column, 700 um from their pads,
# and their tree was eight levels deep; fenced here they sit within about 300 um of the mux
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set table [[$block findInst $::env(SPI_FENCE_BESIDE)] getBBox]
set region [odb::dbRegion_create $block spi_region]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$table xMax] + round($::env(SPI_FENCE_GAP) * $dbu)}] \
    [expr {[$core yMax] - round($::env(PLAN_NORTH_STRIP) * $dbu)}] \
    [expr {[$table xMax] + round(($::env(SPI_FENCE_GAP) + $::env(SPI_FENCE_WIDTH)) * $dbu)}] [$core yMax]
set fenced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach pattern $::env(SPI_FENCE_CELLS) {
        if {[string match $pattern [$inst getName]]} {
            $region addInst $inst
            incr fenced
            break
        }
    }
}
puts "$fenced cells fenced beside $::env(SPI_FENCE_BESIDE)"

# the chip's own logic is thin beside the lanes, so a low density keeps it near its pads and macros
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

source [file join $::env(FLOW_COMMON) save_stage.tcl]
