# SIGNAL LAYERS
# The cells sit on a 0.48 um site grid in x and a 0.42 um grid in y, so every
# signal layer gets tracks on both pitches. The platform's own pitches miss the
# cell pins and slow detailed routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# THICK LAYERS
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
