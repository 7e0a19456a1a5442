set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wire estimate
# The platform's clock wire (51 ohm/um) is three times what the tree sees
# on M5, which would make the builder insert far too many buffers.
set_wire_rc -clock -layer M5

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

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

# clock gates to their registers
# The placer leaves many gates near their enable logic, up to 200 um from
# the registers they clock. Each gate moves to the mean place of its loads,
# deepest gates first, so that a coarse gate follows its moved fine gates.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $sram_gates} {
    lappend gates $inst
  }
}
set moved {}
set total_distance 0.0
set longest 0.0
while {[llength $gates]} {
  set waiting {}
  foreach gate $gates {
    set loads [clock_loads [[$gate findITerm GCLK] getNet]]
    set ready 1
    foreach iterm $loads {
      set load [$iterm getInst]
      if {[string match ICG* [[$load getMaster] getName]] && $load ni $moved} {
        set ready 0
      }
    }
    if {!$ready} {
      lappend waiting $gate
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $loads]
    if {$count} {
      lassign [$gate getLocation] old_x old_y
      set new_x [expr {round($sum_x / $count)}]
      set new_y [expr {round($sum_y / $count)}]
      $gate setLocation $new_x $new_y
      set distance [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
      set total_distance [expr {$total_distance + $distance}]
      set longest [expr {max($longest, $distance)}]
    }
    lappend moved $gate
  }
  if {[llength $waiting] == [llength $gates]} {
    utl::error FLW 921 "Clock gates drive each other in a loop."
  }
  set gates $waiting
}
puts [format "Moved %d clock gates to their loads, %.0f um in all, %.1f um at most." \
  [llength $moved] $total_distance $longest]

# enables of the moved gates
estimate_parasitics -placement
repair_design
