# Parasitics as sign-off reads them: one OpenRCX extraction, written with the capacitance unit scaled
# by corner (max RC at the slow corner, min RC at the fast one)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(ACS_SPEF_PREFIX)_nominal.spef
write_spef $nominal

foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set spef $::env(ACS_SPEF_PREFIX)_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal > $spef
  if {[catch {exec grep -c -x "\\*C_UNIT $scale PF" $spef} count] || $count != 1} {
    utl::error FLW 950 "$spef has no capacitance unit of $scale PF"
  }
}
