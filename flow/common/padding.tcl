# Padding of pin-dense cells

source $::env(TFE_FLOW)/generated/rules.tcl

# Padding is not kept in the database, so every stage that legalizes sets it again
set padded {}
foreach name $rule(padded_masters) {
  if {[[ord::get_db] findMaster $name] ne "NULL"} {
    lappend padded $name
  }
}
set_placement_padding -masters $padded -left $rule(padding_sites) -right $rule(padding_sites)
puts "Padding: $rule(padding_sites) site each side of [llength $padded] masters"
