# Free clock, reset and scan_en pins near each spare flip-flop group: openroad -no_init -exit with ACS_ODB, ACS_CHAINS and ACS_REPORT set

foreach name {ACS_ODB ACS_CHAINS ACS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "spare pins: $name is not set"
  }
}
file delete -force $::env(ACS_REPORT)
foreach name {ACS_ODB ACS_CHAINS} {
  if {![file readable $::env($name)]} {
    utl::error FLW 971 "spare pins: cannot read $::env($name)"
  }
}
read_db $::env(ACS_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 972 "spare pins: no block in $::env(ACS_ODB)"
}
set units [$block getDefUnits]

package require json
set plan_path [file join [file dirname [info script]] spare_plan.json]
if {![file readable $plan_path]} {
  utl::error FLW 973 "spare pins: cannot read $plan_path"
}
set plan_file [open $plan_path]
set plan [json::json2dict [read $plan_file]]
close $plan_file
set prefix [dict get $plan prefix]
set reach [dict get $plan reach_um]

# Flip-flop kinds of the plan
set flop_masters {}
foreach kind [concat [dict get $plan group] [dict get $plan reserve cells]] {
  set master [[ord::get_db] findMaster [lindex $kind 0]]
  if {$master ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
    lappend flop_masters [lindex $kind 0]
  }
}
if {[llength $flop_masters] == 0} {
  utl::error FLW 974 "spare pins: the plan names no flip-flop"
}

# Pin places at cell centers
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Spare flops by group
array set group_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $flop_masters} {
    continue
  }
  if {[regexp "^${prefix}(.+)_\[0-9\]+\$" [$inst getName] -> group]} {
    lappend group_flops($group) $inst
  }
}
if {[array size group_flops] == 0} {
  utl::error FLW 975 "spare pins: no spare flip-flop named ${prefix}* in $::env(ACS_ODB)"
}

# Net above a chain of buffers and inverters
proc buffered_from {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return [$net getName]
}

# Clock gate and port above a clock net; a net under no gate takes its port as its group
proc clock_source {net} {
  set gate ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [expr {$gate eq "" ? [$bterm getName] : $gate}] [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set upstream [$inst findITerm A]
    if {[$inst findITerm GCLK] ne "NULL"} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set upstream [$inst findITerm CLK]
    }
    if {$upstream eq "NULL"} {
      break
    }
    set net [$upstream getNet]
  }
  return [list $gate ""]
}

# The kit's Liberty max_fanout, which every buffer of the clock, reset and scan_en trees is held to
set fanout_limit 8

# Candidate nets of each kind: name, free pins, source and pin places
set candidates(leaf) {}
set candidates(reset) {}
set candidates(scan_en) {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  set loads 0
  set clock_loads 0
  set reset_loads 0
  set scan_loads 0
  set places [list [center [$driver getInst]]]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match "${prefix}*" [$inst getName]]} {
      continue
    }
    lappend places [center $inst]
    set pin [[$iterm getMTerm] getName]
    set master [$inst getMaster]
    if {$pin eq "CLK" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
      incr clock_loads
    }
    if {$pin eq "RESET_B"} {
      incr reset_loads
    }
    if {$pin eq "SCE"} {
      incr scan_loads
    }
  }
  set free [expr {$fanout_limit - $loads}]

  # A leaf net drives register clock pins alone
  if {$clock_loads && $clock_loads == $loads && [regexp {^sg13g2_buf_} [$driver_master getName]]} {
    lassign [clock_source $net] gate port
    if {$port eq "core_clk"} {
      lappend candidates(leaf) [list [$net getName] $free $gate $places]
    }
  }
  if {$reset_loads && [buffered_from $net] eq "core_reset_n"} {
    lappend candidates(reset) [list [$net getName] $free [[$driver getInst] getName] $places]
  }
  if {$scan_loads && [buffered_from $net] eq "scan_en"} {
    lappend candidates(scan_en) [list [$net getName] $free [[$driver getInst] getName] $places]
  }
}
foreach kind {leaf reset scan_en} {
  if {[llength $candidates($kind)] == 0} {
    utl::error FLW 976 "spare pins: no $kind net found in $::env(ACS_ODB)"
  }
}

# Chain flops of core_clk, with their chain and place in it
set chain_file [open $::env(ACS_CHAINS)]
set chain_flops {}
set chain ""
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain ([0-9]+) \S+ \S+ (\S+) [0-9]+$} $line -> number clock]} {
    set chain $number
    set position 0
    continue
  }
  if {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {$chain eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    utl::error FLW 977 "spare pins: unparsed line in $::env(ACS_CHAINS): $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 978 "spare pins: chain flop $name is not in $::env(ACS_ODB)"
  }
  if {$clock eq "core_clk"} {
    lappend chain_flops [list $name 1 "chain $chain, flop $position" [list [center $inst]]]
  }
  incr position
}
close $chain_file
if {[llength $chain_flops] == 0} {
  utl::error FLW 979 "spare pins: no core_clk chain flop in $::env(ACS_CHAINS)"
}

# Nearest entries with a free pin, by Manhattan distance to any of their pin places
proc nearest {entries flops count {source_pattern *}} {
  set ranked {}
  foreach entry $entries {
    lassign $entry name free source places
    if {$free < 1 || ![string match $source_pattern $source]} {
      continue
    }
    set best ""
    foreach flop $flops {
      lassign [center $flop] x y
      foreach place $places {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
    }
    lappend ranked [list $name $free $source $best]
  }
  return [lrange [lsort -integer -index 3 $ranked] 0 [expr {$count - 1}]]
}

set out [open $::env(ACS_REPORT) w]
set source [expr {[info exists ::env(ACS_RUN)] && $::env(ACS_RUN) ne "" ? "run $::env(ACS_RUN)'s database" : $::env(ACS_ODB)}]
puts $out "# Generated by flow/spare_pins.tcl from $source ([file tail [file dirname $::env(ACS_ODB)]]/[file tail $::env(ACS_ODB)]) and its chains file [file tail $::env(ACS_CHAINS)]"
puts $out [format "# Free pins are %d minus the loads. Distances are Manhattan from the nearest flop of the group to the driver or nearest load, in um." $fanout_limit]
puts $out "# leaf: core_clk leaf nets with the gate (or port) above them; ungated: the nearest leaf under an always-enabled gate"
puts $out "# reset: core_reset_n buffer nets that feed RESET_B; scan_en: scan_en buffer nets that feed SCE; chain: core_clk chain flops"

# Per group, nearest first
set kinds {leaf reset scan_en}
array set within {}
array set farthest {}
array set missing {}
array set beyond {}
array set by_gate {}
set chain_distances {}
set ungated_within 0
set ungated_farthest 0
foreach group [lsort -dictionary [array names group_flops]] {
  set flops $group_flops($group)
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [center $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  puts $out ""
  puts $out [format "group %s at %.2f, %.2f um: %s" $group [expr {$sum_x / double($units) / [llength $flops]}] \
    [expr {$sum_y / double($units) / [llength $flops]}] [join [lmap flop $flops {$flop getName}] " "]]
  foreach kind $kinds {
    set found [nearest $candidates($kind) $flops 3]
    if {[llength $found] == 0} {
      puts $out [format "  %-8s none with a free pin" $kind]
      lappend missing($kind) $group
      continue
    }
    foreach entry $found {
      lassign $entry name free source distance
      set label [expr {$kind eq "leaf" ? "gate $source" : "driver $source"}]
      puts $out [format "  %-8s %-44s %d free %8.1f um  %s" $kind $name $free [expr {$distance / double($units)}] $label]
    }
    set distance [expr {[lindex $found 0 3] / double($units)}]
    if {$kind eq "leaf"} {
      regsub {(\.u_cell(_c[0-9]+)?|_[0-9]+)$} [lindex $found 0 2] "" gate
      lappend by_gate($gate) $distance
    }
    if {$distance <= $reach} {
      incr within($kind)
    } else {
      lappend beyond($kind) [format "%s (%.0f um)" $group $distance]
    }
    set farthest($kind) [expr {max([expr {[info exists farthest($kind)] ? $farthest($kind) : 0}], $distance)}]
  }

  # Always-enabled gates serve the registers that the RTL leaves ungated, such as a sticky bit
  set found [nearest $candidates(leaf) $flops 1 acs_free_gate_*]
  if {[llength $found] == 0} {
    puts $out [format "  %-8s none with a free pin" ungated]
    lappend missing(ungated) $group
  } else {
    lassign [lindex $found 0] name free source distance
    puts $out [format "  %-8s %-44s %d free %8.1f um  gate %s" ungated $name $free [expr {$distance / double($units)}] $source]
    if {$distance / double($units) <= $reach} {
      incr ungated_within
    } else {
      lappend beyond(ungated) $group
    }
    set ungated_farthest [expr {max($ungated_farthest, $distance / double($units))}]
  }

  set found [nearest $chain_flops $flops 3]
  lappend chain_distances [expr {[lindex $found 0 3] / double($units)}]
  foreach entry $found {
    lassign $entry name free source distance
    puts $out [format "  %-8s %-44s %8.1f um  %s" chain $name [expr {$distance / double($units)}] $source]
  }
}

# Summary by kind
set groups [array size group_flops]
puts $out ""
puts $out [format "%d groups with a spare flip-flop; nearest net with a free pin, groups within %.0f um and the farthest such nearest net" $groups $reach]
foreach kind $kinds {
  set count [expr {[info exists within($kind)] ? $within($kind) : 0}]
  set worst [expr {[info exists farthest($kind)] ? $farthest($kind) : 0.0}]
  puts $out [format "  %-8s %3d of %d within %.0f um, farthest %.1f um, %d with none" $kind $count $groups $reach $worst \
    [expr {[info exists missing($kind)] ? [llength $missing($kind)] : 0}]]
}
puts $out [format "  %-8s %3d of %d within %.0f um, farthest %.1f um, %d with none" ungated $ungated_within $groups $reach \
  $ungated_farthest [expr {[info exists missing(ungated)] ? [llength $missing(ungated)] : 0}]]
foreach kind [concat $kinds ungated] {
  if {[info exists beyond($kind)]} {
    puts $out "  nearest free $kind pin beyond $reach um: [join $beyond($kind) {, }]"
  }
  if {[info exists missing($kind)]} {
    puts $out "  no free $kind pin anywhere for: [join $missing($kind) { }]"
  }
}
puts $out [format "  chain    nearest core_clk chain flop %.1f to %.1f um" [tcl::mathfunc::min {*}$chain_distances] \
  [tcl::mathfunc::max {*}$chain_distances]]
puts $out "  nearest free leaf by gate:"
foreach gate [lsort [array names by_gate]] {
  set count [llength $by_gate($gate)]
  puts $out [format "    %-40s %3d %s, %.1f to %.1f um" $gate $count [expr {$count == 1 ? "group" : "groups"}] \
    [tcl::mathfunc::min {*}$by_gate($gate)] [tcl::mathfunc::max {*}$by_gate($gate)]]
}
set counts {}
foreach kind $kinds {
  set with_free 0
  foreach entry $candidates($kind) {
    if {[lindex $entry 1] > 0} {
      incr with_free
    }
  }
  lappend counts [llength $candidates($kind)] $with_free
}
set ungated_leaves 0
set ungated_free 0
foreach entry $candidates(leaf) {
  if {[string match acs_free_gate_* [lindex $entry 2]]} {
    incr ungated_leaves
    incr ungated_free [expr {max(0, [lindex $entry 1])}]
  }
}
puts $out [format "  nets: %d leaf (%d with a free pin), %d reset (%d), %d scan_en (%d); %d core_clk chain flops" \
  {*}$counts [llength $chain_flops]]
puts $out "  ungated leaves: $ungated_leaves with $ungated_free free pins in all"
close $out
puts "spare pins: wrote $::env(ACS_REPORT) for $groups groups"
