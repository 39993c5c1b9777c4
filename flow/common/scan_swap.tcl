source [file join [file dirname [info script]] open_stage.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
# the enable is a port, or at a chip an instance pin behind its pad
if {[string first / $::env(SCAN_ENABLE)] >= 0} {
    set split [string last / $::env(SCAN_ENABLE)]
    set enable_inst [$block findInst [string range $::env(SCAN_ENABLE) 0 [expr {$split - 1}]]]
    set enable [[$enable_inst findITerm [string range $::env(SCAN_ENABLE) [expr {$split + 1}] end]] getNet]
} else {
    set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
}

set scan_masters {}
foreach {plain scan} $::env(SCAN_MAP) {
    dict set scan_masters $plain [$db findMaster $scan]
}

# swap plain flops for their scan twins under the same name
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_masters $plain]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set swap [odb::dbInst_create $block [dict get $scan_masters $plain] $name]
    dict for {pin net} $pins {
        [$swap findITerm $pin] connect $net
    }
    [$swap findITerm SCE] connect $enable
    incr swapped
}

# scan flops that synthesis chose already get the same enable
set ties {}
foreach inst [$block getInsts] {
    set enable_pin [$inst findITerm SCE]
    if {$enable_pin eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$enable_pin getNet] eq $enable} {
        continue
    }
    foreach pin {SCE SCD} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend ties $net
            [$inst findITerm $pin] disconnect
        }
    }
    $enable_pin connect $enable
    incr swapped
}

# tie cells left without loads
foreach net [lsort -unique $ties] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

puts "scan flops: $swapped"
set report [open $::env(STAGE_OUT).rpt w]
puts $report "scan flops $swapped"
close $report

source [file join [file dirname [info script]] save_stage.tcl]
