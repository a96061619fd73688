# Flat names in this database contain '/', which the database network splits as a hierarchy, so a
# parasitics file is read with the path divider that its header names (sign-off reads it the same
# way). With '/', 440 nets of the balance buffers are not found.
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# Nets without parasitics after a read, counted from the unannotated drivers. A driver whose pin has
# no net (the tree's dummy loads) needs none.
proc count_unannotated_nets {report_file} {
  report_parasitic_annotation -report_unannotated > $report_file
  set count 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
      continue
    }
    if {![regexp {^ (\S+)$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "unannotated driver $pin_name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      puts "acs parasitics: no parasitics on [get_full_name $net]"
      incr count
    }
  }
  close $report
  return $count
}
