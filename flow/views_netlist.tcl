# Netlists of the final database: logical, and with supplies and physical cells for LVS

read_db $::env(ACS_ODB)

# Antenna diodes stay in the logical netlist, because the SPEF view names their pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(ACS_NETLIST)
write_verilog -include_pwr_gnd $::env(ACS_NETLIST_PG)
