# Placed database against its constraints, macros and supplies, in one mode

read_db $::env(ACS_CHECK_ODB)
foreach lib $::env(ACS_CHECK_LIBS) {
  read_liberty $lib
}

set ::env(SIGNOFF_MODE) $::env(ACS_CHECK_MODE)
puts "acs check: constraints"
source $::env(ACS_CHECK_SDC)
puts "acs check: constraints read"

# Endpoints and ports without a constraint
puts "acs check: setup"
check_setup -verbose
puts "acs check: setup done"

# Spare flip-flops are tied off by plan, clock included, so check_setup lists them as unclocked
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      puts "acs check: tied spare clock [$inst getName]/CLK"
    }
  }
}

if {!$::env(ACS_CHECK_LAYOUT)} {
  puts "acs check: end"
  exit
}

# Macros and cells on legal sites, without overlap
puts "acs check: placement"
check_placement -verbose
puts "acs check: placement done"

# Every supply net reaches every instance
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    puts "acs check: grid [$net getName]"
    check_power_grid -net [$net getName] -error_file $::env(ACS_CHECK_WORK)/grid_[$net getName].rpt
    puts "acs check: grid [$net getName] done"
  }
}
puts "acs check: end"
