read_db $::env(PICTURE_DB)

set draw [file join [file dirname [info script]] layout_draw.tcl]
gui::show "source $draw" false
exit
