set test $::env(TEST)
set key power_units/$test

proc fail {text} {
  puts "FAIL $::key  $text"
  exit 1
}

foreach name {FINAL_ODB SPEF SAIF PORTS_SDC POWER_TXT} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "cannot read [expr {[info exists ::env($name)] ? $::env($name) : "\$$name"}]"
  }
}
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : [file dirname $::env(SAIF)]}]
file mkdir $work

# standard-cell figure of the same run from power_ratios
set expected ""
set file [open $::env(POWER_TXT)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "POWER" && [lindex $line 1] eq $test} {
    set expected [lindex $line 2]
  }
}
close $file
if {![string is double -strict $expected]} {
  fail "$::env(POWER_TXT) has no POWER line for $test"
}

# typical corner, as in power_ratios.tcl
suppress_message STA 1212
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib/asap7sc7p5t_${part}_${vt}_TT_nldm_$date
  }
}
foreach sram {fakeram7_256x256 fakeram_256x128} {
  set file [open $lib/$sram.lib]
  set text [read $file]
  close $file
  regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
  set copy [file join $work $sram.lib]
  set file [open $copy w]
  puts $file $text
  close $file
  read_liberty $copy
}

read_db $::env(FINAL_ODB)
read_spef $::env(SPEF)
source $::env(PORTS_SDC)
read_saif -scope modra_dbf_tb/dut $::env(SAIF)

# connectivity
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set id [$inst getId]
  set cell_name($id) [$inst getName]
  set inputs($id) {}
  set outputs($id) {}
  set kind($id) [expr {[[$inst getMaster] isBlock] ? "sram" : "logic"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_id [$net getId]
    if {[$iterm isOutputSignal]} {
      lappend outputs($id) $net_id
      set driver($net_id) $id
    } elseif {[$iterm isInputSignal]} {
      lappend inputs($id) $net_id
      lappend loads($net_id) $id [[$iterm getMTerm] getName]
    }
  }
  if {$kind($id) eq "logic" && $inputs($id) eq {} && $outputs($id) eq {}} {
    set kind($id) physical
  }
}

# registers and their units
set register_count 0
foreach pin [all_registers -clock_pins] {
  set id [[sta::sta_to_db_inst [$pin instance]] getId]
  set kind($id) register
  set clock_pin($id) [get_property $pin lib_pin_name]
  incr register_count
}
if {$register_count == 0} {
  fail "no register found in $::env(FINAL_ODB)"
}
foreach id [array names kind] {
  if {$kind($id) in {register sram}} {
    set unit($id) [expr {[regexp {^([^./]+)\.} $cell_name($id) -> prefix] ? $prefix : "top level"}]
  }
}

# clock network, traced from the clock ports through every cell up to the
# clock pins of registers and SRAMs
set clock_ports {core_clk axi_clk}
if {[info exists ::env(CLOCK_PORTS)]} {
  set clock_ports $::env(CLOCK_PORTS)
}
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  lappend queue [[$bterm getNet] getId]
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set net_id [lindex $queue $index]
  set clock_net($net_id) 1
  if {![info exists loads($net_id)]} {
    continue
  }
  foreach {id pin} $loads($net_id) {
    switch $kind($id) {
      register {
        if {$pin eq $clock_pin($id)} {
          set leaf_net($id) $net_id
        }
      }
      sram {
        set leaf_net($id) $net_id
      }
      logic {
        set kind($id) clock
        set parent_net($id) $net_id
        foreach out $outputs($id) {
          if {![info exists clock_net($out)]} {
            set clock_net($out) 1
            lappend queue $out
          }
        }
      }
    }
  }
}
foreach id [array names kind] {
  if {$kind($id) in {register sram} && ![info exists leaf_net($id)]} {
    fail "the clock pin of $cell_name($id) is not reached from $clock_ports"
  }
}

# units below each clock cell
proc clock_parent {net_id} {
  if {[info exists ::driver($net_id)] && $::kind($::driver($net_id)) eq "clock"} {
    return $::driver($net_id)
  }
  return ""
}
foreach id [array names leaf_net] {
  set cell [clock_parent $leaf_net($id)]
  while {$cell ne "" && ![info exists below($cell,$unit($id))]} {
    set below($cell,$unit($id)) 1
    lappend units_below($cell) $unit($id)
    set cell [clock_parent $parent_net($cell)]
  }
}
set clock_cells {}
foreach id [array names kind] {
  if {$kind($id) eq "clock"} {
    lappend clock_cells $id
  }
}
foreach id $clock_cells {
  set cell $id
  while {$cell ne "" && ![info exists units_below($cell)]} {
    set cell [clock_parent $parent_net($cell)]
  }
  if {$cell eq ""} {
    continue
  }
  if {[llength $units_below($cell)] == 1} {
    set unit($id) [lindex $units_below($cell) 0]
  } else {
    set unit($id) "shared clock trunk"
    set trunk_units($id) $units_below($cell)
  }
}

# a logic cell goes to the unit of the registers, SRAMs and clock gates that
# its output reaches through the fewest cells, by majority of those loads and
# then by name. logic that reaches none of them goes the same way to the unit
# of the nearest cells that drive it.
proc vote {cell owner} {
  if {$::kind($cell) ne "logic" || [info exists ::unit($cell)]} {
    return
  }
  if {![info exists ::votes($cell)]} {
    lappend ::candidates $cell
  }
  dict incr ::votes($cell) $owner
}
proc elect {} {
  foreach cell $::candidates {
    set best ""
    dict for {owner count} $::votes($cell) {
      if {$best eq "" || $count > [dict get $::votes($cell) $best]
          || ($count == [dict get $::votes($cell) $best] && [string compare $owner $best] < 0)} {
        set best $owner
      }
    }
    set ::unit($cell) $best
  }
  set elected $::candidates
  set ::candidates {}
  array unset ::votes
  return $elected
}

set frontier {}
foreach id [array names unit] {
  if {$unit($id) ne "shared clock trunk"} {
    lappend frontier $id
  }
}
set candidates {}
while {$frontier ne {}} {
  foreach id $frontier {
    foreach net_id $inputs($id) {
      if {![info exists clock_net($net_id)] && [info exists driver($net_id)]} {
        vote $driver($net_id) $unit($id)
      }
    }
  }
  set frontier [elect]
}
set frontier [array names unit]
while {$frontier ne {}} {
  foreach id $frontier {
    if {$unit($id) eq "shared clock trunk"} {
      continue
    }
    foreach net_id $outputs($id) {
      if {![info exists clock_net($net_id)] && [info exists loads($net_id)]} {
        foreach {cell pin} $loads($net_id) {
          vote $cell $unit($id)
        }
      }
    }
  }
  set frontier [elect]
}

# OpenSTA gives power only by instance, so the share of the clock pins is read
# from its debug log of the calculation (three digits). The log takes about
# 600 MB on run 21 and is deleted once read.
set scene [sta::cmd_scene]
set log [file join $work $test.pins.log]
set_debug_level STA power 2
sta::redirect_file_begin $log
set design [sta::design_power $scene]
sta::redirect_file_end
set_debug_level STA power 0

# clock pin internal power of the registers
foreach id [array names clock_pin] {
  set register_pin($cell_name($id)/$clock_pin($id)) $id
}
set file [open $log]
set current ""
set found 0
while {[gets $file line] >= 0} {
  if {[regexp {^power: internal input (.*) cap } $line -> path]} {
    set current ""
    if {[info exists register_pin($path)]} {
      set current $register_pin($path)
      set port $clock_pin($current)
      set pin_power($current) 0.0
      incr found
    }
  } elseif {$current eq ""} {
    continue
  } elseif {[regexp {^power: +when +act/ns} $line]} {
    continue
  } elseif {[regexp {^power:  (\S+) .* ([-+0-9.e]+)  ([-+0-9.e]+) +([-+0-9.e]+) +([-+0-9.e]+) (no pg_pin|\S+)$} $line -> name_in density duty energy watts]
            && $name_in eq $port && [string is double -strict $watts]} {
    set pin_power($current) [expr {$pin_power($current) + $watts}]
  } elseif {[regexp {^power: (internal output|switching|leakage|find power) } $line]} {
    set current ""
  } else {
    close $file
    fail "cannot parse \"$line\" in $log"
  }
}
close $file
if {$found != $register_count} {
  fail "$log gives the internal power of $found clock pins for $register_count registers"
}
file delete $log

# power by unit and part
set rows {}
set standard 0.0
set srams 0.0
set cells [open [file join $work $test.cells.txt] w]
set physical 0
foreach inst [get_cells *] {
  set id [[sta::sta_to_db_inst $inst] getId]
  set watts [expr {[lindex [sta::instance_power $inst $scene] 3] * 1e3}]
  if {$kind($id) eq "sram"} {
    set srams [expr {$srams + $watts}]
    puts $cells [join [list $cell_name($id) $unit($id) sram [format %.6f $watts] 0.000000] \t]
    continue
  }
  set standard [expr {$standard + $watts}]
  set owner [expr {[info exists unit($id)] ? $unit($id) : "unattributed"}]
  if {$owner ni $rows} {
    lappend rows $owner
    foreach part {tree pins registers logic cells} {
      set sum($owner,$part) 0.0
    }
  }
  set pins 0.0
  switch $kind($id) {
    clock {
      set part tree
      if {[info exists trunk_units($id)]} {
        foreach below_unit $trunk_units($id) {
          set above($below_unit) [expr {[info exists above($below_unit)] ? $above($below_unit) + $watts : $watts}]
        }
      }
    }
    register {
      set pins [expr {$pin_power($id) * 1e3}]
      set sum($owner,pins) [expr {$sum($owner,pins) + $pins}]
      set watts [expr {$watts - $pins}]
      set part registers
    }
    default {
      set part logic
    }
  }
  set sum($owner,$part) [expr {$sum($owner,$part) + $watts}]
  set sum($owner,cells) [expr {$sum($owner,cells) + 1}]
  if {$kind($id) eq "physical"} {
    incr physical
  } else {
    puts $cells [join [list $cell_name($id) $owner $part [format %.6f $watts] [format %.6f $pins]] \t]
  }
}
close $cells
if {$standard <= 0.0} {
  fail "the standard cells draw no power"
}

proc row_total {owner} {
  expr {$::sum($owner,tree) + $::sum($owner,pins) + $::sum($owner,registers) + $::sum($owner,logic)}
}
set units {}
foreach owner $rows {
  if {$owner ni {"shared clock trunk" unattributed}} {
    lappend units [list $owner [row_total $owner]]
  }
}
set order {}
foreach pair [lsort -real -decreasing -index 1 $units] {
  lappend order [lindex $pair 0]
}
foreach owner {"shared clock trunk" unattributed} {
  if {$owner ni $rows} {
    foreach part {tree pins registers logic cells} {
      set sum($owner,$part) 0.0
    }
  }
  lappend order $owner
}

# table
set layout "%-20s %10s %10s %10s %10s %10s %10s %7s %8s %12s"
puts [format "power by unit, %s, mW at the typical corner" $test]
puts [format $layout unit "clock tree" "clock pins" clock registers logic total share cells "trunk above"]
foreach part {tree pins registers logic cells} {
  set column($part) 0.0
}
foreach owner $order {
  set total [row_total $owner]
  set trunk ""
  if {[info exists above($owner)]} {
    set trunk [format %12.3f $above($owner)]
  }
  puts [format "%-20s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %6.1f%% %8d %s" $owner \
    $sum($owner,tree) $sum($owner,pins) [expr {$sum($owner,tree) + $sum($owner,pins)}] \
    $sum($owner,registers) $sum($owner,logic) $total [expr {100.0 * $total / $standard}] \
    [expr {int($sum($owner,cells))}] $trunk]
  foreach part {tree pins registers logic cells} {
    set column($part) [expr {$column($part) + $sum($owner,$part)}]
  }
}
set rows_total [expr {$column(tree) + $column(pins) + $column(registers) + $column(logic)}]
puts [format "%-20s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %6.1f%% %8d" "standard cells" \
  $column(tree) $column(pins) [expr {$column(tree) + $column(pins)}] $column(registers) $column(logic) \
  $rows_total [expr {100.0 * $rows_total / $standard}] [expr {int($column(cells))}]]
puts [format "%-20s %65.3f" "SRAMs (estimate)" $srams]
set report_total [expr {[lindex $design 3] * 1e3}]
puts [format "%-20s %65.3f" "report_power total" $report_total]

# sums
set tolerance 0.001
if {abs($rows_total - $standard) > $tolerance} {
  fail [format "the rows sum to %.4f mW, the standard cells draw %.4f mW" $rows_total $standard]
}
if {abs($rows_total + $srams - $report_total) > $tolerance} {
  fail [format "the rows and SRAMs sum to %.4f mW, report_power gives %.4f mW" [expr {$rows_total + $srams}] $report_total]
}
if {abs($rows_total - $expected) > $tolerance} {
  fail [format "the rows sum to %.4f mW, power_ratios gives %.4f mW for %s" $rows_total $expected $test]
}
puts [format "PASS %s  %.3f mW of standard cells in %d units and the shared clock trunk, %.3f mW in %d unattributed cells besides %d without signal pins, sums match report_power and power_ratios" \
  $key $rows_total [llength $units] [row_total unattributed] [expr {int($sum(unattributed,cells)) - $physical}] $physical]
