# Routed layout picture

read_db $::env(RESULTS_DIR)/6_final.odb
set ::env(PICTURE_PNG) $::env(REPORTS_DIR)/6_final.png
source $::env(TFE_FLOW)/common/picture.tcl
