source [file join $::env(FLOW_COMMON) open_stage.tcl]

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# registers at macro pins
if {[info exists ::env(PIN_REGISTERS)] && $::env(PIN_REGISTERS) ne ""} {
    source [file join $::env(FLOW_COMMON) pin_registers.tcl]
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

source [file join $::env(FLOW_COMMON) save_stage.tcl]
