# SRAM halos off during global placement

# The placer counts every placement blockage against the east region's free area, wherever it lies,
# and with the halos in place it diverged there (GPL-0305). The halos come back once it has run,
# ahead of legalization.
set block [ord::get_db_block]
set ::acs_halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::acs_halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
puts "acs halos: [llength $::acs_halos] SRAM halos off for global placement"
