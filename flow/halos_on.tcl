# SRAM halos back after global placement

set block [ord::get_db_block]
foreach box $::acs_halos {
  odb::dbBlockage_create $block {*}$box
}
puts "acs halos: [llength $::acs_halos] SRAM halos restored"
