# Abstract of the final database, with the cells on each signal port for their antenna areas

read_db $::env(ACS_ODB)

# Metal1 to Metal5 are closed over the whole block. The exact abstract gives the TopMetal1 shapes
# beyond the supply pins, since the chip may route TopMetal1 between the straps.
write_abstract_lef -bloat_occupied_layers $::env(ACS_LEF_BLOCKED)
write_abstract_lef $::env(ACS_LEF_EXACT)

set out [open $::env(ACS_LEF_PORTS) w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    puts $out "[$bterm getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
  }
}
close $out
