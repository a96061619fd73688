# Flat names in this database contain '/', which the database network splits as a hierarchy, so a
# parasitics file is read with the path divider that its header names (sign-off reads it the same
# way). With '/', 440 nets of the balance buffers are not found.
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}
