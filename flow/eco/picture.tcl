read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the pad's core end, the enable gate and the nets routed again
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[$block findInst $::env(ECO_GATE_NAME)] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set half $::env(PICTURE_HALF)

# other signal wires are left out of the picture, so that the nets of the ECO stand out
foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $::env(PICTURE_NETS) [$net getName]] < 0 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -area [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
    -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_OUT)
