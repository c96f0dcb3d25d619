source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M6 tracks start at the same 12 nm as M4, not at the kit's 16 nm. The top
# mirrors ports 0 and 2 about the x axis, and only with equal offsets do a
# mirrored port's M4 and M6 pins both fall on the top's tracks.
set block [ord::get_db_block]
odb::dbTrackGrid_destroy [$block findTrackGrid [[$block getTech] findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
