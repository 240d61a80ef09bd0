# The rows are 3.78 um (nine steps of 0.42) and the sites 0.48 um, so every
# routing layer gets tracks on that grid in both directions. Where the rows
# start off a multiple of 0.42 um (derivative R, whose margins above and
# below are equal), the floorplan gives the offset that keeps the tracks on
# the same phase of every row.
set y_offset 0.0
if { [info exists ::env(TRACK_Y_OFFSET)] } {
  set y_offset $::env(TRACK_Y_OFFSET)
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
