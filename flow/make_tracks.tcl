source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M7 RESERVATION
# The top runs its buses on every third M7 track over the block, at
# x = 0.016 + k * 0.192 um from the die origin. Those tracks are left out of
# our grid, so that neither the router nor the power straps use them.
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m7]
make_tracks M7 -x_offset 0.080 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.144 -x_pitch 0.192 -y_offset 0.016 -y_pitch 0.064
