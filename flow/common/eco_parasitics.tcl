# Parasitics of the routed level ahead of its ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)

# Keep the router's database aside, as the ECO starts from it
if {![file exists $results/5_route_pre_eco.odb]} {
  file copy $results/5_route.odb $results/5_route_pre_eco.odb
}
read_db $results/5_route_pre_eco.odb

# Extract in a session of its own, since extraction reorders the wires in a
# way that the detailed router then can't read
set ::tfe_parasitics_corner $::env(CORNERS)
set ::tfe_parasitics_spef $results/5_4_eco_$::env(CORNERS).spef
source $::env(TFE_FLOW)/common/final_parasitics.tcl
