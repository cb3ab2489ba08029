# Hierarchy and black boxes after elaboration

# Keep the units as hierarchy. The SystemVerilog frontend names each module
# after its instance (tfe_node_update$tfe_slice.u_node_update), so match the
# unit's prefix.
foreach unit $::env(TFE_KEEP_UNITS) {
  setattr -mod -set keep_hierarchy 1 "$unit$*"
}

# Drop the parameters that the frontend copies from a black box's body onto
# its instances: the netlist reader of OpenROAD cannot parse them
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    set text [tee -q -s result.string dump t:$box]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
      lappend names $name
    }
    foreach name [lsort -unique $names] {
      setparam -unset $name t:$box
    }
  }
}
