# Die and core from the synthesized netlist, before the floorplan is made

set block [ord::get_db_block]
set macro_area 0.0
set cell_area 0.0
set scan_extra 0.0
set db [ord::get_db]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # ABC's buffers are removed right after the floorplan is made
  if {[string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Every flop becomes its scan twin before placement
  set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set scan_extra [expr {$scan_extra + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
  }
}

set utilization $::env(ACS_UTILIZATION)
set aspect $::env(ACS_ASPECT)
set margin $::env(ACS_CORE_MARGIN)
set core_area [expr {($cell_area + $scan_extra + $macro_area) / $utilization}]

# Die of aspect a and height h: (a h - 2 m) (h - 2 m) = core area
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Rows of 3.78 um and sites of 0.48 um in the core
set row 3.78
set site 0.48
set core_height [expr {round(($die_height - 2.0 * $margin) / $row) * $row}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {round($aspect * $die_height / (2.0 * $site)) * 2.0 * $site}]
puts [format "acs floorplan: outline from the netlist %.2f x %.2f um" $die_width $die_height]

# After the RTL freeze the outline is the one that the freeze fixed, and the netlist's starting
# utilization is reported against it
if {[info exists ::env(ACS_DIE_SIZE)] && $::env(ACS_DIE_SIZE) ne ""} {
  lassign $::env(ACS_DIE_SIZE) die_width die_height
  set core_height [expr {$die_height - 2.0 * $margin}]
  if {abs($core_height / $row - round($core_height / $row)) > 1e-6} {
    utl::error FLW 902 "frozen core height $core_height um is not a whole number of rows"
  }
}
set core_width [expr {$die_width - 2.0 * $margin}]

# The SRAM column needs four stripes of two banks and a channel
set stripe_needed [expr {4.0 * (2.0 * 64.36 + $::env(ACS_MIN_CHANNEL))}]
if {$core_height < $stripe_needed} {
  utl::error FLW 901 "core height $core_height um is below the $stripe_needed um that the SRAM column needs"
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
if {[info exists ::env(CORE_UTILIZATION)]} {
  unset ::env(CORE_UTILIZATION)
}

puts [format "acs floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2, utilization %.2f" $cell_area $scan_extra $macro_area $utilization]
puts [format "acs floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.4f, starting utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}] \
  [expr {100.0 * ($cell_area + $scan_extra + $macro_area) / ($core_width * $core_height)}]]
