# nets from these input ports to the first cells behind their port buffers
set ::hold_free_nets {}
if {[info exists ::env(HOLD_FREE_PORTS)] && $::env(HOLD_FREE_PORTS) ne ""} {
    foreach port $::env(HOLD_FREE_PORTS) {
        set port_net [get_nets -of_objects [get_ports $port]]
        lappend ::hold_free_nets $port_net
        foreach pin [get_pins -of_objects $port_net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match "input*" [get_name $cell]]} {
                lappend ::hold_free_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    puts "hold repair leaves [llength $::hold_free_nets] nets behind $::env(HOLD_FREE_PORTS) without delay cells"
}
