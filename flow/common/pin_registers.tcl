# registers placed at the macro pins that drive them
# PIN_REGISTERS holds pairs of a macro instance and a register name pattern. Each register goes in one of the two
# rows below the macro's halo, centred on the pin that drives its D input, and is held there with its D net, so that
# placement and repair leave nothing between the pin and the register.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach {macro_name pattern} $::env(PIN_REGISTERS) {
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL"} {
        error "no macro $macro_name"
    }
    set macro_bottom [[$macro getBBox] yMin]
    set halo [expr {int($::env(PIN_REGISTER_HALO) * [$block getDbUnitsPerMicron])}]

    # the two highest rows that end below the halo
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $macro_bottom - $halo} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lrange [lsort -integer -decreasing -index 0 $rows] 0 1]
    if {[llength $rows] < 2} {
        error "no rows below $macro_name"
    }

    # registers by the position of their driving pin
    set registers {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm D] getNet]
        set pin_x ""
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $macro && [$iterm isOutputSignal]} {
                set pin_x [lindex [$iterm getAvgXY] 1]
            }
        }
        if {$pin_x eq ""} {
            error "[$inst getName] is not driven by $macro_name"
        }
        lappend registers [list $pin_x $inst $net]
    }
    if {![llength $registers]} {
        error "no register matches $pattern"
    }

    set index 0
    foreach entry [lsort -integer -index 0 $registers] {
        lassign $entry pin_x inst net
        lassign [lindex $rows [expr {$index % 2}]] row_y row
        set row_x [[$row getBBox] xMin]
        set width [[$inst getMaster] getWidth]
        set x [expr {$row_x + round(($pin_x - $width / 2.0 - $row_x) / double($site_width)) * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        $net setDoNotTouch 1
        incr index
    }
    puts "$macro_name: $index registers at its pins"
}
