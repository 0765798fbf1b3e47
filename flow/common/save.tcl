# supplies of the cells that this stage added
global_connect

if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
