# Routing tracks

# Put every signal layer on the cells' grid
# The kit's Metal2 and Metal4 pitch of 0.48 um matches the 0.48 um site, and
# Metal1, Metal3 and Metal5 share the 0.42 um pitch that fits nine tracks to a
# 3.78 um row, so all five layers take both pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Keep the kit's tracks on the top metals
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
