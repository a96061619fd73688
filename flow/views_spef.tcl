# Extraction of the final database for the SPEF views

read_db $::env(ACS_ODB)

# The database holds a tenth of the technology LEF's via resistance, so the cuts are set from the
# LEF, as sign-off extracts with
set layer ""
set tech_lef [open $::env(TECH_LEF)]
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^(LAYER|VIA|VIARULE|SITE|MACRO)\s+(\S+)} $line -> kind name]} {
    set layer [expr {$kind eq "LAYER" ? $name : ""}]
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {[$tech_layer getType] eq "CUT"} {
      $tech_layer setResistance $ohms
      puts "views: $layer $ohms ohm a cut"
    }
    set layer ""
  }
}
close $tech_lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ACS_RCX_RULES)
write_spef $::env(ACS_SPEF)
