# SRAM column: four band stripes, band 0 north, two banks a stripe facing the channel between them

set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($units)}]
set core_ly [expr {[$core yMin] / double($units)}]
set core_ux [expr {[$core xMax] / double($units)}]
set core_uy [expr {[$core yMax] / double($units)}]

set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_band_?b?([0-9]+)} $name -> band] || ![regexp {bank[^0-9a-z]{0,3}([01])} $name -> bank]} {
    utl::error FLW 910 "SRAM $name has no band and bank index in its path"
  }
  if {[dict exists $banks $band,$bank]} {
    utl::error FLW 911 "SRAM $name and [[dict get $banks $band,$bank] getName] are both band $band bank $bank"
  }
  dict set banks $band,$bank $inst
}
if {[dict size $banks] != 8} {
  utl::error FLW 912 "found [dict size $banks] SRAMs, the plan places eight"
}

set sram [[dict get $banks 0,0] getMaster]
set macro_width [expr {[$sram getWidth] / double($units)}]
set macro_height [expr {[$sram getHeight] / double($units)}]
set stripe_height [expr {($core_uy - $core_ly) / 4.0}]
set halo $::env(ACS_MACRO_HALO)

# West edge of the column, on the site grid, with the east strip and a halo beyond it
set column_x [expr {floor(($core_ux - $::env(ACS_EAST_STRIP) - $halo - $macro_width) / 0.48) * 0.48}]

proc place_bank {inst x y orient} {
  set units [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
  puts [format "acs macros: %s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}

proc keep_out {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  odb::dbBlockage_create $block [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
    [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
}

# Stripe tops on the manufacturing grid; bank 0 under the top edge, bank 1 on the bottom edge
for {set band 0} {$band < 4} {incr band} {
  set stripe_top [expr {round(($core_uy - $band * $stripe_height) / 0.005) * 0.005}]
  set stripe_bottom [expr {round(($core_uy - ($band + 1) * $stripe_height) / 0.005) * 0.005}]
  set top_y [expr {$stripe_top - $macro_height}]
  place_bank [dict get $banks $band,0] $column_x $top_y R0
  place_bank [dict get $banks $band,1] $column_x $stripe_bottom MX

  # Halo on the west, east and pin sides; the back-to-back edges share one keep-out
  keep_out [expr {$column_x - $halo}] [expr {$top_y - $halo}] [expr {$column_x + $macro_width + $halo}] $stripe_top
  keep_out [expr {$column_x - $halo}] $stripe_bottom [expr {$column_x + $macro_width + $halo}] [expr {$stripe_bottom + $macro_height + $halo}]
}
