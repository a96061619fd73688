# SRAM clock pins off the band trees, so the tree builder balances registers only

source $::env(ACS_FLOW)/fences.tcl

set block [ord::get_db_block]
array unset ::acs_sram_gate
array unset ::acs_sram_banks

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_band_?b?([0-9]+)} [$inst getName] -> band]} {
    utl::error FLW 930 "SRAM [$inst getName] has no band index in its path"
  }
  set clock_pin [$inst findITerm A_CLK]
  set gated_net [$clock_pin getNet]

  # The band's clock gate drives the net; the early branch is built from its output after the tree
  set gate NULL
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "NULL" || [[$gate getMaster] findMTerm GCLK] eq "NULL"} {
    utl::error FLW 931 "SRAM [$inst getName] is not clocked from a clock gate"
  }

  set branch_name "u_band${band}_sram_clock"
  set branch [$block findNet $branch_name]
  if {$branch eq "NULL"} {
    set branch [odb::dbNet_create $block $branch_name]
    $branch setSigType CLOCK
    set ::acs_sram_gate($band) [$gate getName]
  }
  $clock_pin disconnect
  $clock_pin connect $branch
  lappend ::acs_sram_banks($band) [$inst getName]
  puts "acs sram clock: [$inst getName] moved from [$gated_net getName] ([$gate getName]) to $branch_name"
}

# The gated structure of release 1.1: gate cells among their registers, the tree built above them
if {[info exists ::env(ACS_CLOCK_TREE)] && $::env(ACS_CLOCK_TREE) eq "gated"} {
  source $::env(ACS_FLOW)/clock_gates.tcl
}

if {[info exists ::env(ACS_GATE_BUFFERS)] && $::env(ACS_GATE_BUFFERS)} {
  source $::env(ACS_FLOW)/gate_buffers.tcl
}
