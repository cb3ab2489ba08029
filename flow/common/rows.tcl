# Rows around macros and blockages

source $::env(TFE_LEVEL)/settings.tcl

# Drop the row pieces in narrow strips beside macros: they hold few cells, and
# their rails can miss every TopMetal1 strap of one net
cut_rows -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo) \
  -row_min_width $floorplan(row_min_width)
