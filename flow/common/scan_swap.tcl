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

# registers named in SCAN_FAST_CELLS take SCAN_FAST_MASTER, a scan flop with less setup and a set pin, which is
# tied to the same constant as the reset pin; they must be registers without a reset
set fast_patterns [expr {[info exists ::env(SCAN_FAST_CELLS)] ? $::env(SCAN_FAST_CELLS) : {}}]
set fast_count 0

# swap plain flops for their scan twins under the same name
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_masters $plain]} {
        continue
    }
    set name [$inst getName]
    set scan_master [dict get $scan_masters $plain]
    foreach pattern $fast_patterns {
        if {[string match $pattern $name]} {
            set scan_master [$db findMaster $::env(SCAN_FAST_MASTER)]
            incr fast_count
        }
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set swap [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $pins {
        [$swap findITerm $pin] connect $net
    }
    set set_pin [$swap findITerm SET_B]
    if {$set_pin ne "NULL" && [$set_pin getNet] eq "NULL"} {
        set reset_net [dict get $pins RESET_B]
        set tied 0
        foreach iterm [$reset_net getITerms] {
            if {[string match *tiehi* [[[$iterm getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            error "$name has a reset, so its set pin has no constant to share"
        }
        $set_pin connect $reset_net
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
if {[llength $fast_patterns]} {
    puts "scan flops with less setup: $fast_count"
    if {$fast_count == 0} {
        error "no register matches SCAN_FAST_CELLS"
    }
}
set report [open $::env(STAGE_OUT).rpt w]
puts $report "scan flops $swapped"
close $report

source [file join [file dirname [info script]] save_stage.tcl]
