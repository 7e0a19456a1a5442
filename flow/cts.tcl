set block [ord::get_db_block]

# clock wire estimate
# The platform's clock wire (51 ohm/um) is three times what the tree sees
# on M5, which would make the builder insert far too many buffers.
set_wire_rc -clock -layer M5

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# sram clock gates
# Each SRAM clock gate is taken off the tree here and hung on it again after
# the tree is built (post_cts.tcl), so that the builder neither balances the
# SRAMs against the registers nor delays them.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate [driver_of [[$inst findITerm clk] getNet]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 920 "[$inst getName] is not clocked through a clock gate."
  }
  lappend sram_gates [$gate getName]
  [$gate findITerm CLK] disconnect
}
puts "Took [llength $sram_gates] SRAM clock gates off the tree."

# gate sizes
# An SRAM clock pin is 25 fF, and a coarse gate drives two tree roots
# across its unit. Both are upsized from the RTL's ICGx2, which gave them
# 120 to 160 ps of slew at the slow corner.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [[[$inst findITerm GCLK] getNet] getITerms]
  set drives_gate 0
  foreach iterm $loads {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set drives_gate 1
    }
  }
  if {[$inst getName] in $sram_gates} {
    $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
  } elseif {$drives_gate} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
  }
}
