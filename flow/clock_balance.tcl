# Gate cells whose registers are early get buffers in series at their clock input (ACS_CLOCK_TREE
# gated). The tree step balances nothing below the -clk_nets roots, and the registers behind the
# correlators' shadow gates see one cell more than the rest, so without this step the early groups
# (configuration, FIFO entries) sat 0.5 ns ahead of the late shadow groups (trial cg4, global route).
# The target is the 90th percentile of the registers' arrival, so a few late groups do not pull
# every other group with them. Sourced by flow/post_cts.tcl after the root buffer has moved.

set balance_step 0.14
set balance_cell sg13g2_buf_2

# Register clock pins below a gate cell, through buffers and cascaded gates
proc acs_registers_below {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[$master findMTerm X] ne "NULL"} {
          lappend next [[$inst findITerm X] getNet]
        } else {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Tree sinks: gate cells with no other gate between them and the core_clk port
proc acs_tree_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set cascaded 0
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
        set cascaded 1
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {!$cascaded} {
      lappend gates $inst
    }
  }
  return $gates
}

proc acs_group_means {gates} {
  set means {}
  foreach gate $gates {
    set pins [acs_registers_below $gate]
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    lappend means [list $gate [expr {$total / [llength $pins]}] [llength $pins]]
  }
  return $means
}

proc acs_percentile {means fraction} {
  set weighted {}
  set count 0
  foreach entry [lsort -real -index 1 $means] {
    lassign $entry gate mean registers
    incr count $registers
    lappend weighted [list $mean $count]
  }
  foreach pair $weighted {
    if {[lindex $pair 1] >= $fraction * $count} {
      return [lindex $pair 0]
    }
  }
  return [lindex $weighted end 0]
}

set block [ord::get_db_block]
set gates [acs_tree_gates]
estimate_parasitics -placement
set means [acs_group_means $gates]
set target [acs_percentile $means 0.9]
set inserted 0
foreach entry $means {
  lassign $entry gate mean registers
  set count [expr {int(floor(($target - $mean) / $balance_step + 0.5))}]
  lassign [$gate getLocation] x y
  set location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
  for {set index 1} {$index <= $count} {incr index} {
    # insert_buffer appends a number to the names given here
    insert_buffer -load_pins [get_pins "[$gate getName]/CLK"] -buffer_cell $balance_cell -location $location \
      -buffer_name "[$gate getName]_balance_$index" -net_name "[$gate getName]_balance_${index}_clk"
    incr inserted
  }
}
estimate_parasitics -placement
set after [acs_group_means $gates]
set low 1e9
set high -1e9
foreach entry $after {
  set low [expr {min($low, [lindex $entry 1])}]
  set high [expr {max($high, [lindex $entry 1])}]
}
puts [format "acs clock balance: target %.3f ns, %d buffers at %d gate cells' inputs, group means %.3f to %.3f ns" \
  $target $inserted [llength $gates] $low $high]
