set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
write_def $stem.unfilled.def

# macros keep fill off the layers that their abstracts obstruct
set keep_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set layers {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL"} {
            lappend layers [$layer getName]
        }
    }
    set box [$inst getBBox]
    set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    foreach layer [lsort -unique $layers] {
        lappend keep_out --keep-out $layer {*}$outline
    }
}

# fill area, inset from the die
set die [$block getDieArea]
set inset $::env(FILL_INSET)
set area [list [expr {[$die xMin] / double($dbu) + $inset}] [expr {[$die yMin] / double($dbu) + $inset}] \
    [expr {[$die xMax] / double($dbu) - $inset}] [expr {[$die yMax] / double($dbu) - $inset}]]

set command [list python3 $::env(FILL_SCRIPT) --def $stem.unfilled.def --top [$block getName] \
    --lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS) --gds {*}$::env(FILL_GDS) \
    --layer-map $::env(LAYER_MAP) --area {*}$area --layers {*}$::env(FILL_LAYERS) \
    --block {*}$::env(FILL_BLOCKS) {*}$keep_out --threads $::env(FILL_THREADS) --out $stem.fill.txt]
if {[catch {exec {*}$command >& $stem.fill.log} message]} {
    puts [exec tail -20 $stem.fill.log]
    error "metal fill failed: $message"
}
puts [read [set log [open $stem.fill.log]]]
close $log

# each rectangle as a fill shape of the database, which the DEF carries in its FILLS section
set shapes [open $stem.fill.txt]
set fill_count 0
while {[gets $shapes line] >= 0} {
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "metal fill: no layer $name"
    }
    odb::dbFill_create $block 0 0 $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    incr fill_count
}
close $shapes
if {$fill_count == 0 || $fill_count != [llength [$block getFills]]} {
    error "metal fill: $fill_count rectangles read, [llength [$block getFills]] fill shapes in the database"
}
puts "metal fill: $fill_count shapes"
