set passed 0
set failed 0

proc pass {item} {
  global passed
  incr passed
  puts "PASS $item"
}

proc miss {item detail} {
  global failed
  incr failed
  puts "MISS $item: $detail"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# A check that cannot read its input fails.
if {[catch {read_db $::env(ODB_FILE)} message]} {
  puts "MISS design: cannot read $::env(ODB_FILE): $message"
  puts "check_floorplan: 0 passed, 1 failed"
  exit 1
}
if {[info exists ::env(EDIT_SCRIPT)]} {
  source $::env(EDIT_SCRIPT)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# starting utilization
# The scan flops are swapped in by the floorplan stage, so the cells, taps
# and SRAM outlines of its database count, and fill does not. Placement
# then adds the scan enable trees and timing buffers, so a placed database
# is judged with the floorplan's (UTILIZATION_ODB) where one is given.
set utilization_target 53.0
set utilization_tolerance 1.0
set utilization_block $block
if {[info exists ::env(UTILIZATION_ODB)]} {
  set utilization_db [odb::dbDatabase_create]
  if {[catch {odb::read_db $utilization_db $::env(UTILIZATION_ODB)} message]} {
    puts "MISS design: cannot read $::env(UTILIZATION_ODB): $message"
    puts "check_floorplan: 0 passed, 1 failed"
    exit 1
  }
  set utilization_block [[$utilization_db getChip] getBlock]
}
set used_area 0.0
foreach inst [$utilization_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * $used_area / $core_area}]
set text [format "%.1f%% of the core (%.0f of %.0f um2 of cells, taps and SRAMs; target %.0f +- %.0f)" \
  $utilization $used_area $core_area $utilization_target $utilization_tolerance]
if {[near $utilization $utilization_target $utilization_tolerance]} {
  pass "utilization $text"
} else {
  miss utilization $text
}

# outline
set width [expr {$core_ux - $core_lx}]
set height [expr {$core_uy - $core_ly}]
if {[near [expr {$width / $height}] 2.0 0.01]} {
  pass [format "outline %.2f x %.2f um core, 2:1" $width $height]
} else {
  miss outline [format "%.2f x %.2f um core is not 2:1" $width $height]
}

# macros
proc srams_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc expect_macro {name orientation left bottom right top} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$inst getOrient] ne $orientation} {
    miss "macro orientation" "$name is [$inst getOrient], expected $orientation"
  } else {
    pass "macro orientation $name $orientation"
  }
  set place_ok 1
  foreach value $found expected [list $left $bottom $right $top] {
    if {$expected ne "" && ![near $value $expected 0.05]} {
      set place_ok 0
    }
  }
  if {$place_ok} {
    pass "macro position $name at $found"
  } else {
    miss "macro position" "$name at $found, expected [list $left $bottom $right $top] (blank: free)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro status" "$name is [$inst getPlacementStatus]"
  }
  return $found
}

set line_buffer [srams_of fakeram7_256x256 *line_buffer*]
set header_store [srams_of fakeram7_256x256 *header*]
set tile_store [srams_of fakeram_256x128 *edge_store*]
if {[llength $line_buffer] != 8 || [llength $header_store] != 1 || [llength $tile_store] != 1} {
  miss macros "found [llength $line_buffer] line-buffer, [llength $header_store] header and [llength $tile_store] tile-store SRAMs"
} else {
  set channel $::env(LINE_BUFFER_CHANNEL)
  set x $core_lx
  foreach column {0 1 2 3} orientation {MY R0 MY R0} gap [list $channel 0 $channel 0] {
    set north [expect_macro [lindex $line_buffer $column] $orientation $x "" "" $core_uy]
    set south [expect_macro [lindex $line_buffer [expr {$column + 4}]] $orientation $x $core_ly "" ""]
    set x [expr {[lindex $south 2] + $gap}]
  }
  set bank_right [lindex [expect_macro $tile_store MY $x $core_ly "" ""] 2]
  set header [expect_macro $header_store R0 "" "" $core_ux $core_uy]
}

# keep-outs
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set lx [expr {[um [$box xMin]] - $halo_x}]
  set ly [expr {[um [$box yMin]] - $halo_y}]
  set ux [expr {[um [$box xMax]] + $halo_x}]
  set uy [expr {[um [$box yMax]] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[um [$row_box xMin]] < $ux - 0.001 && [um [$row_box xMax]] > $lx + 0.001 &&
        [um [$row_box yMin]] < $uy - 0.001 && [um [$row_box yMax]] > $ly + 0.001} {
      lappend intruders "row [$row getName] at [$inst getName]"
    }
  }
}
if {[llength $intruders]} {
  miss keep-out "[llength $intruders] rows inside a macro halo, first: [lindex $intruders 0]"
} else {
  pass "keep-out $halo_x x $halo_y um around every macro, no rows inside"
}

# pins
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set sram_height [um [[[ord::get_db] findMaster fakeram7_256x256] getHeight]]
set band_bottom [expr {$core_ly + $sram_height}]
set band_top [expr {$core_uy - $sram_height}]
set pin_misses {}
set counts [dict create west 0 east 0 south 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend pin_misses "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {[near $x $die_lx 0.5]} {
    set side west
  } elseif {[near $x $die_ux 0.5]} {
    set side east
  } elseif {[near $y $die_ly 0.5]} {
    set side south
  } else {
    set side north
  }
  if {[string match in_* $name]} {
    set expected west
    set layers {M4 M6}
    set range_ok [expr {$y >= $band_bottom && $y <= $band_top}]
  } elseif {[string match wr_* $name]} {
    set expected east
    set layers {M4 M6}
    set range_ok [expr {$y <= [lindex $header 1]}]
  } else {
    set expected south
    set layers {M5}
    set range_ok [expr {$x >= $bank_right}]
  }
  if {$side ne $expected} {
    lappend pin_misses "$name on the $side edge"
  } elseif {$layer ni $layers} {
    lappend pin_misses "$name on $layer"
  } elseif {!$range_ok} {
    lappend pin_misses [format "%s at (%.2f, %.2f), outside its range" $name $x $y]
  } else {
    dict incr counts $side
  }
}
if {[llength $pin_misses]} {
  miss "pin side" "[llength $pin_misses] pins, first: [lrange $pin_misses 0 4]"
} else {
  pass "pin sides and layers: [dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south, none north"
}
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([um [$clock_box xMin]] + [um [$clock_box xMax]]) / 2}]
set logic_centre [expr {($bank_right + $core_ux) / 2}]
if {[near $clock_x $logic_centre 5.0]} {
  pass [format "core_clk at x = %.2f um, under the logic's centre" $clock_x]
} else {
  miss "pin core_clk" [format "x = %.2f um, logic centre %.2f um" $clock_x $logic_centre]
}

# routing and supply layers
set top_layer [[$block getTech] findLayer M7]
if {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) in {M1 M2}} {
  pass "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
} else {
  miss "routing layers" "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set high_shapes 0
set supply_pin_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        incr high_shapes
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
if {$high_shapes == 0 && $supply_pin_layers eq "M7"} {
  pass "supply straps up to M7, supply pins on M7"
} else {
  miss "supply layers" "$high_shapes shapes above M7, supply pins on {$supply_pin_layers}"
}

# scan chains
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gated]
}

# Follows a net through the buffers and inverters that repair adds, and
# returns the scan inputs and ports at the end.
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set flop_count 0
set gated_count 0
set domain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    continue
  }
  incr flop_count
  lassign [clock_source [$inst findITerm CLK]] source gated
  incr gated_count $gated
  if {[string match SDFH* [$master getName]]} {
    dict set domain [$inst getName] $source
  }
}

set visited [dict create]
set lengths {}
set chain_misses {}
for {set chain 0} {$chain < 16} {incr chain} {
  set expected_clock [expr {$chain == 15 ? "axi_clk" : "core_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  set reached 0
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  while 1 {
    lassign [scan_loads $net] loads ports
    if {$last ne "" && $out_bterm in $ports} {
      set reached 1
    }
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      lappend chain_misses "chain $chain forks after $length flops"
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $visited [$inst getName]]} {
      lappend chain_misses "chain $chain meets [$inst getName] twice"
      break
    }
    dict set visited [$inst getName] $chain
    if {[dict get $domain [$inst getName]] ne $expected_clock} {
      lappend chain_misses "chain $chain holds [$inst getName] on [dict get $domain [$inst getName]]"
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {!$reached} {
    lappend chain_misses "chain $chain does not reach scan_out\[$chain\] ($length flops)"
  }
  if {$last ne ""} {
    set data [[$last findITerm D] getNet]
    if {$data ne "NULL" && [llength [$data getBTerms]]} {
      lappend chain_misses "chain $chain ends on [$last getName], which samples a port"
    }
  }
}
set unchained [expr {[dict size $domain] - [dict size $visited]}]
if {$unchained > 0} {
  lappend chain_misses "$unchained scan flops in no chain"
}
set core_lengths [lrange $lengths 0 14]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest - $shortest > 1} {
  lappend chain_misses "core chains from $shortest to $longest flops"
}
if {[llength $chain_misses]} {
  miss "scan chain" "[llength $chain_misses] faults, first: [lrange $chain_misses 0 3]"
} else {
  pass "scan chains: 15 on core_clk of $shortest to $longest flops, 1 on axi_clk of [lindex $lengths 15]"
}

# clock gating
if {$flop_count == 0} {
  miss "clock gating" "no flops found"
} else {
  set share [expr {100.0 * $gated_count / $flop_count}]
  set text [format "%d of %d flops (%.1f%%) behind clock gates" $gated_count $flop_count $share]
  if {$share >= 90.0} {
    pass "clock gating $text"
  } else {
    miss "clock gating" "$text, below 90%"
  }
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
