# East fence: read-out, FIFO, count output and link-domain logic in the strip east of the SRAM column

set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set core_ux [expr {[$core xMax] / double($units)}]
set core_ly [expr {[$core yMin] / double($units)}]
set core_uy [expr {[$core yMax] / double($units)}]

# Region members by the unit prefix of their names
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[regexp $::env(ACS_EAST_UNITS) [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
if {![llength $members]} {
  utl::error FLW 940 "no instance matches the east units $::env(ACS_EAST_UNITS)"
}

# The members grow by their share of repair, tree and hold buffers before routing, and the region is
# sized so that they then sit at the planned density
set growth $::env(ACS_EAST_GROWTH)
set density $::env(ACS_EAST_DENSITY)
set width $::env(ACS_EAST_STRIP)
set height [expr {$member_area * $growth / $density / $width}]
set middle [expr {($core_ly + $core_uy) / 2.0}]
set row 3.78
set bottom [expr {$core_ly + round(($middle - $height / 2.0 - $core_ly) / $row) * $row}]
set top [expr {$core_ly + round(($middle + $height / 2.0 - $core_ly) / $row) * $row}]
if {$bottom < $core_ly || $top > $core_uy} {
  utl::error FLW 941 [format "east region of %.0f um does not fit the core height" $height]
}
set left [expr {$core_ux - $width}]

# gpl places a group only as a power domain; the detailed placer honours the group's region
set region [odb::dbRegion_create $block east]
odb::dbBox_create $region [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
  [expr {round($core_ux * $units)}] [expr {round($top * $units)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region east]
set domain [odb::dbPowerDomain_create $block east]
$domain setGroup $group
foreach inst $members {
  $group addInst $inst
}

set region_area [expr {($core_ux - $left) * ($top - $bottom)}]
puts [format "acs east region: %d cells, %.0f um2, grown by %.2f at density %.2f" \
  [llength $members] $member_area $growth $density]
puts [format "acs east region: %.2f %.2f %.2f %.2f um, %.0f um2, starting density %.1f%%" \
  $left $bottom $core_ux $top $region_area [expr {100.0 * $member_area / $region_area}]]
