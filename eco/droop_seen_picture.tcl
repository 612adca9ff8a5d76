# The layout picture of the ECO's database with the new cells marked: run by
# make eco-picture under QT_QPA_PLATFORM=offscreen.
read_db $::env(PICTURE_DB)

set draw [file join [file dirname [info script]] droop_seen_draw.tcl]
gui::show "source $draw" false
exit
