# Spares stay where legalization put them: repair, the tree and the ECO neither move nor size them
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spare_count
  }
}
puts "acs spares: $spare_count cells fixed in place"
