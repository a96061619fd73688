# A sg13g2_buf_16 beside each clock gate's output, ahead of the tree step, so that the gate drives
# one short net and the tree is built below the buffer (runs/clock_insertion.rst). Trial switch
# ACS_GATE_BUFFERS; the flow of the release does not use it.

proc acs_gate_buffers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set count 0
  foreach gate [$block getInsts] {
    set gclk [[$gate getMaster] findMTerm GCLK]
    if {$gclk eq "NULL"} {
      continue
    }
    set gclk_iterm [$gate findITerm GCLK]
    set net [$gclk_iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $gclk_iterm} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set name "gatebuf_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_clk"]
    $out setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [$gate getGroup]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    incr count
  }
  puts "acs gate buffers: $count inserted"
  return $count
}

if {[acs_gate_buffers]} {
  global_connect
  detailed_placement
}
