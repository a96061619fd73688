# Scan flops in place of plain ones

# The replacement stops once the power grid is built, so it runs ahead of the grid. It also runs after
# the floorplan has written its SDC, because constraints on replaced flops are lost in the session but
# are found again by name in the next step.
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
puts "acs scan: $scan_flops scan flops after replacement"

# Fences are sized from their members once they are scan flops
if {$::env(ACS_FENCES)} {
  source $::env(ACS_FLOW)/east_region.tcl
}
