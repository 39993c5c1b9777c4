source [file join $::env(FLOW_COMMON) read_kit.tcl]
read_db $::env(STAGE_IN)
write_def $::env(STAGE_OUT)
