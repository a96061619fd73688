# Parasitics as sign-off reads them: one OpenRCX extraction, written with the capacitance unit scaled
# by corner (max RC at the slow corner, min RC at the fast one)

# The platform's RC settings leave a tenth of the technology LEF's via resistance in the database, so
# the cuts are set from the LEF, as sign-off extracts with
set layer ""
set tech_lef [open $::env(TECH_LEF)]
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^(LAYER|VIA|VIARULE|SITE|MACRO)\s+(\S+)} $line -> kind name]} {
    set layer [expr {$kind eq "LAYER" ? $name : ""}]
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {[$tech_layer getType] eq "CUT"} {
      $tech_layer setResistance $ohms
    }
    set layer ""
  }
}
close $tech_lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ACS_RCX_RULES)
set nominal $::env(ACS_SPEF_PREFIX)_nominal.spef
write_spef $nominal

# The corner files name '|' as their path divider, as sign-off's do, so that the flat names that
# contain '/' read back whole (flow/read_parasitics.tcl)
set divider |
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set spef $::env(ACS_SPEF_PREFIX)_$corner.spef
  exec sed -e "1,20s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" -e "1,20s#^\\*DIVIDER /\$#*DIVIDER $divider#" $nominal > $spef
  if {[catch {exec grep -c -x "\\*C_UNIT $scale PF" $spef} count] || $count != 1} {
    utl::error FLW 950 "$spef has no capacitance unit of $scale PF"
  }
  if {[catch {exec grep -c -x -F "*DIVIDER $divider" $spef} count] || $count != 1} {
    utl::error FLW 951 "$spef has no path divider $divider"
  }
}
