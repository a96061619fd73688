# Fences for the east units and the configuration, sized from their cells after scan replacement

source $::env(ACS_FLOW)/fences.tcl

set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set core_ux [expr {[$core xMax] / double($units)}]
set core_ly [expr {[$core yMin] / double($units)}]
set core_uy [expr {[$core yMax] / double($units)}]
set middle [expr {($core_ly + $core_uy) / 2.0}]
set row 3.78

# Height of a fence of the given width, in whole rows and centred on the core's middle
proc fence_rows {area width} {
  upvar core_ly core_ly core_uy core_uy middle middle row row
  set height [expr {$area * $::env(ACS_FENCE_GROWTH) / $::env(ACS_FENCE_DENSITY) / $width}]
  set bottom [expr {$core_ly + round(($middle - $height / 2.0 - $core_ly) / $row) * $row}]
  set top [expr {$core_ly + round(($middle + $height / 2.0 - $core_ly) / $row) * $row}]
  if {$bottom < $core_ly || $top > $core_uy} {
    utl::error FLW 941 [format "a fence of %.0f um2 does not fit %.0f um of width" $area $width]
  }
  return [list $bottom $top]
}

# East: read-out, FIFO, count output and link-domain logic in the strip east of the SRAM column
lassign [acs_unit_cells $::env(ACS_EAST_UNITS)] members area
if {![llength $members]} {
  utl::error FLW 940 "no instance matches the east units $::env(ACS_EAST_UNITS)"
}
lassign [fence_rows $area $::env(ACS_EAST_STRIP)] bottom top
acs_make_fence east $members [expr {$core_ux - $::env(ACS_EAST_STRIP)}] $bottom $core_ux $top
puts [format "acs fence east: %.0f um2 of cells, starting density %.1f%%" $area \
  [expr {100.0 * $area / ($::env(ACS_EAST_STRIP) * ($top - $bottom))}]]

# Configuration: against the SRAM column's west halo, between the channels of bands 1 and 2, so that
# it stays in one piece instead of spreading over both channels
lassign [acs_unit_cells $::env(ACS_CONFIG_UNITS)] members area
set column_west 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_west [expr {min($column_west, [[$inst getBBox] xMin] / double($units))}]
  }
}
set right [expr {$column_west - $::env(ACS_MACRO_HALO)}]
lassign [fence_rows $area $::env(ACS_CONFIG_WIDTH)] bottom top
acs_make_fence config $members [expr {$right - $::env(ACS_CONFIG_WIDTH)}] $bottom $right $top
puts [format "acs fence config: %.0f um2 of cells, starting density %.1f%%" $area \
  [expr {100.0 * $area / ($::env(ACS_CONFIG_WIDTH) * ($top - $bottom))}]]

acs_adopt
