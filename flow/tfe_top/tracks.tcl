# Top-level routing tracks

source $::env(TFE_FLOW)/generated/rules.tcl

# Match the cells' grid: 0.48 um columns and 0.42 um rows on Metal1 to Metal4
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42

# Metal5 on the top's track grid, so that the reserved tracks of both levels
# line up once every slice origin sits on the reserved pitch
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset $rule(metal5_offset) -y_pitch $rule(metal5_pitch)

make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
