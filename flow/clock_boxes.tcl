# Core clock nets of a database for flow/clock_picture.py: openroad -no_init -exit with ACS_ODB and ACS_BOXES set
read_db $::env(ACS_ODB)
set block [ord::get_db_block]
set root [$block findNet core_clk]
if {$root eq "NULL"} {
  utl::error FLW 951 "clock picture: no net core_clk in $::env(ACS_ODB)"
}
set out [open $::env(ACS_BOXES) w]

set die [$block getDieArea]
puts $out "die [$block getDefUnits] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Group of the subtree below a gate cell or SRAM branch cell, from its name
proc group_of {name} {
  foreach {pattern group} {
    {^u_band\d_sram_} sram
    {^u_band(\d)\.u_band_gate\.} band
    {^u_band\d\.u_correlator/u_shadow_gate\.} shadow
    {^u_config/} config
    {^u_fifo/} fifo
    {^acs_free_gate_} free
  } {
    if {[regexp $pattern $name - band]} {
      return [expr {$group eq "band" ? "band$band" : $group}]
    }
  }
  return other
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre lines of a routed net's wire segments
proc wire_lines {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lines {}
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $previous ne $point} {
        lappend lines [concat $previous $point]
      }
      set previous $point
    }
  }
  return $lines
}

# Walk down from the port: through buffers and inverters, and through gate cells from CLK to GCLK.
# Registers and macros end the walk. Nets above the first gate cell form the trunk.
set pending [list [list $root trunk]]
set seen($root) 1
set gates 0
set registers 0
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net group
  set driver {}
  set loads {}
  foreach bterm [$net getBTerms] {
    lappend driver {*}[centre [$bterm getBBox]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set xy [centre [$iterm getBBox]]
    if {[$iterm isOutputSignal]} {
      set driver $xy
      continue
    }
    lappend loads $xy
    set next {}
    set next_group $group
    if {[$master findMTerm GCLK] ne "NULL"} {
      incr gates
      set next [list [$inst findITerm GCLK]]
      set next_group [group_of [$inst getName]]
    } elseif {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
      if {![$master isBlock]} {
        incr registers
        set box [$inst getBBox]
        puts $out "register [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    } else {
      if {[regexp {^u_band\d_sram_} [$inst getName]]} {
        set next_group sram
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend next $output
        }
      }
    }
    foreach output $next {
      set below [$output getNet]
      if {$below ne "NULL" && ![info exists seen($below)]} {
        set seen($below) 1
        lappend pending [list $below $next_group]
      }
    }
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach line [wire_lines $wire] {
      puts $out "wire $group [$net getName] $line"
    }
  } elseif {$driver ne ""} {
    foreach load $loads {
      puts $out "wire $group [$net getName] $driver $load"
    }
  }
}
close $out

if {$gates == 0} {
  utl::error FLW 952 "clock picture: no gate cell below core_clk in $::env(ACS_ODB)"
}
puts "acs clock picture: [array size seen] clock nets, $gates gate cells, $registers registers"
