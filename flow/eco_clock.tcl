# clock ECO on the routed database, ahead of the timing repair
# Sourced by eco.tcl with the extraction of each corner loaded and the
# router's incremental update open, so that every net changed here is
# routed again and gets a global route estimate with the repair's nets.
#
# 1. Clock pin slew. The typical corner's limit is 60 ps, and run 21 read
#    up to 91.4 ps there (231 pins). This script loads the slow and fast
#    corners only, and the slow corner's clock pin slew ran 5 ps above the
#    typical one on run 21 (96.4 ps at the same pin), so a leaf driver
#    whose worst sink is over 55 ps at the slow corner is sized up, and a
#    leaf net still over after that is split in two.
# 2. Port registers. Sign-off holds every register on a port path within
#    50 ps of its clock's mean arrival at each corner. On run 21 the tree's
#    port step left 285 of 529 over at the slow corner: the input unit's
#    beat registers behind one copy of its beat gate were 57 to 101 ps late,
#    and the write stream's registers up to 55 ps early. The tree's step
#    can only move a register within its own gate's tree or delay it, and
#    it judged placement estimates. Here, on the extraction, a gate whose
#    port registers are all late takes its clock from a buffer higher up
#    its branch, a gate whose port registers are all early gets a delay
#    buffer at its clock pin, and a port register that is still early gets
#    a delay buffer at its own clock pin. Sizing in step 1 moves arrivals
#    too, so it comes first.
# 3. Capture clocks, from the second round on (below).
source /opt/signoff/sdc.tcl

set eco_clock_window 30.0
set eco_clock_limit 50.0
set eco_clock_slew_limit 55.0
set eco_clock_delay_cell BUFx2_ASAP7_75t_L

proc eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the clock gate that a net hangs below, "root" at the clock port
proc eco_clock_gate_above {net} {
  while {$net ne "NULL"} {
    set driver [eco_clock_driver $net]
    if {$driver eq "NULL"} {
      return root
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return root
}

# registers that a port path starts or ends at
# The scan ports count too: sign-off times them in the functional mode, so
# the first and last flop of every chain are port registers (529 on
# core_clk in run 23, against 499 without them).
proc eco_clock_port_registers {} {
  set found [dict create]
  foreach pattern {in_* wr_* s_axi_* irq scan_in* scan_out*} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
      foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
      }
    }
    if {[llength $outputs]} {
      foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {![get_property $pin is_port]} {
          dict set found [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
        }
      }
    }
  }
  return $found
}

# {register {offsets {slow fast} iterm ITERM}}, offsets in ps from the
# mean arrival of the register's clock
proc eco_clock_offsets {names} {
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set offsets [dict create]
  dict for {clock pins} $registers {
    set sums [dict create slow 0.0 fast 0.0]
    dict for {pin corners} $pins {
      foreach scene {slow fast} {
        dict set sums $scene [expr {[dict get $sums $scene] + [sta::time_sta_ui [dict get $corners $scene]]}]
      }
    }
    set count [dict size $pins]
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set name [[$iterm getInst] getName]
      if {[dict exists $names $name]} {
        set offset [lmap scene {slow fast} {
          expr {[sta::time_sta_ui [dict get $corners $scene]] - [dict get $sums $scene] / $count}
        }]
        dict set offsets $name [list offsets $offset iterm $iterm]
      }
    }
  }
  return $offsets
}

proc eco_clock_worst {offsets} {
  set worst 0.0
  dict for {name data} $offsets {
    foreach value [dict get $data offsets] {
      set worst [expr {max($worst, abs($value))}]
    }
  }
  return $worst
}

proc eco_clock_beyond {offsets limit} {
  set count 0
  dict for {name data} $offsets {
    foreach value [dict get $data offsets] {
      if {abs($value) > $limit} {
        incr count
        break
      }
    }
  }
  return $count
}

proc eco_clock_arrival {pin scene} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get [lindex [dict values $arrivals] 0] $scene]]
}

proc eco_clock_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco_clock_summary {stage offsets} {
  set worst {}
  set name ""
  set value 0.0
  dict for {register data} $offsets {
    foreach offset [dict get $data offsets] {
      if {abs($offset) > abs($value)} {
        set value $offset
        set name $register
      }
    }
  }
  puts [format "eco clock %-8s port registers %d, %d beyond %.0f ps, %d beyond 50 ps, worst %+.1f ps at %s" \
    $stage [dict size $offsets] [eco_clock_beyond $offsets $::eco_clock_window] $::eco_clock_window \
    [eco_clock_beyond $offsets 50.0] $value $name]
}

# port registers by the gate above them
proc eco_clock_by_gate {offsets} {
  set gates [dict create]
  dict for {name data} $offsets {
    dict lappend gates [eco_clock_gate_above [[dict get $data iterm] getNet]] $name
  }
  return $gates
}

proc eco_clock_extremes {offsets names} {
  set lows {}
  set highs {}
  foreach scene_index {0 1} {
    set values [lmap name $names {lindex [dict get $offsets $name offsets] $scene_index}]
    lappend lows [tcl::mathfunc::min {*}$values]
    lappend highs [tcl::mathfunc::max {*}$values]
  }
  return [list $lows $highs]
}

set eco_clock_block [ord::get_db_block]

# 1. clock pin slew
proc eco_clock_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# leaf drivers: clock buffers and gates whose net reaches a register or SRAM
proc eco_clock_leaves {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set out [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
      set out [$inst findITerm GCLK]
    } else {
      continue
    }
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set sink [[$iterm getInst] getMaster]
        if {[$sink isBlock] || ![regexp {^(BUF|ICG)} [$sink getName]]} {
          lappend leaves [list $inst $net]
          break
        }
      }
    }
  }
  return $leaves
}

proc eco_clock_slew_count {block limit} {
  set over 0
  set worst 0.0
  foreach pair [eco_clock_leaves $block] {
    lassign $pair inst net
    set slew [eco_clock_sink_slew $net]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  return [list $over $worst]
}

set stronger [dict create \
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL]
lassign [eco_clock_slew_count $eco_clock_block $eco_clock_slew_limit] over worst
puts [format "eco clock slew before: %d leaf nets over %.0f ps at the slow corner, worst %.1f ps" \
  $over $eco_clock_slew_limit $worst]
set sized 0
foreach pair [eco_clock_leaves $eco_clock_block] {
  lassign $pair inst net
  if {[eco_clock_sink_slew $net] <= $eco_clock_slew_limit} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $stronger $master]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    incr sized
  } elseif {[string match ICG* $master] && $master ne "ICGx8DC_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
    incr sized
  }
}

# a leaf net still over is split across its longer side, the new half
# driven by a copy of the buffer at its sinks' centre
proc eco_clock_split {block buffer net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set second [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set name [$buffer getName]_eco_split
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    append name _1
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]

  # A net named like an instance breaks SPEF reading: its internal nodes
  # (net:index) are taken for that instance's pins (STA-1652).
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach sink $second {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  $copy setLocation [expr {$sum_x / [llength $second]}] [expr {$sum_y / [llength $second]}]
  $copy setPlacementStatus PLACED
}

set split 0
for {set pass 0} {$pass < 2} {incr pass} {
  foreach pair [eco_clock_leaves $eco_clock_block] {
    lassign $pair inst net
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getITerms]] > 3
        && [eco_clock_sink_slew $net] > $eco_clock_slew_limit} {
      eco_clock_split $eco_clock_block $inst $net
      incr split
    }
  }
}
global_connect
foreach pair [eco_clock_leaves $eco_clock_block] {
  lassign $pair inst net
  set slew [eco_clock_sink_slew $net]
  if {$slew > $eco_clock_slew_limit} {
    puts [format "eco clock slew left: %-50s %-22s %3d sinks %.1f ps" [$net getName] \
      [[$inst getMaster] getName] [expr {[llength [$net getITerms]] - 1}] $slew]
  }
}
lassign [eco_clock_slew_count $eco_clock_block $eco_clock_slew_limit] over worst
puts [format "eco clock slew after: %d leaf drivers sized up, %d leaf nets split, %d over %.0f ps, worst %.1f ps" \
  $sized $split $over $eco_clock_slew_limit $worst]
set eco_clock_names [eco_clock_port_registers]
set eco_clock_offsets [eco_clock_offsets $eco_clock_names]
eco_clock_summary before $eco_clock_offsets

# 2a. late gates up their branch
# The gate's new arrival is predicted as the arrival at the new driver's
# output plus the wire delay that the gate's clock pin has now, scaled by
# the distance to the new driver. The level is taken that brings the
# worst of its port registers, at either corner, nearest the mean, and
# only where that gains 10 ps or more. At most three buffers up.
set raised 0
dict for {gate names} [eco_clock_by_gate $eco_clock_offsets] {
  if {$gate eq "root" || $gate eq ""} {
    continue
  }
  lassign [eco_clock_extremes $eco_clock_offsets $names] lows highs
  if {[tcl::mathfunc::min {*}$lows] <= $eco_clock_window} {
    continue
  }
  set inst [$eco_clock_block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  set driver [eco_clock_driver [$clock_pin getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set now [lmap scene {slow fast} {eco_clock_arrival $gate/CLK $scene}]
  set wire [lmap scene {slow fast} value $now {
    expr {$value - [eco_clock_arrival [$driver getName]/Y $scene]}
  }]
  set distance [expr {max([eco_clock_distance $driver $inst], 1)}]
  set best_worst [tcl::mathfunc::max {*}[lmap value [concat $lows $highs] {expr {abs($value)}}]]
  set best_net ""
  set best_shift {}
  set start $best_worst
  for {set level 1} {$level <= 3} {incr level} {
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    set driver [eco_clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set scale [expr {double([eco_clock_distance $driver $inst]) / $distance}]
    set shift [lmap scene {slow fast} value $now delay $wire {
      expr {[eco_clock_arrival [$driver getName]/Y $scene] + $delay * $scale - $value}
    }]
    set worst 0.0
    foreach low $lows high $highs delta $shift {
      set worst [expr {max($worst, abs($low + $delta), abs($high + $delta))}]
    }
    puts [format "eco clock gate %s up %d to %s: predicted shift %+.1f / %+.1f ps, worst %.1f ps" \
      $gate $level [$net getName] {*}$shift $worst]
    if {$worst < $best_worst - 10.0} {
      set best_worst $worst
      set best_net $net
      set best_shift $shift
    }
  }
  if {$best_net ne ""} {
    $clock_pin disconnect
    $clock_pin connect $best_net
    incr raised
    puts [format "eco clock gate %s: clock from %s, %d port registers, worst %.1f to %.1f ps predicted" \
      $gate [$best_net getName] [llength $names] $start $best_worst]
  }
}

# 2b. early gates and early registers get delay buffers
# A delay buffer is placed on the pin that it drives. The arrivals are read
# again after each round, with the new nets on placement estimates.
proc eco_clock_delay {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::eco_clock_delay_cell \
    -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_clock_delay -net_name eco_clock_delay_net
}

set delayed_gates 0
set delayed_registers 0
for {set pass 0} {$pass < 3} {incr pass} {
  set eco_clock_offsets [eco_clock_offsets $eco_clock_names]
  set added 0
  dict for {gate names} [eco_clock_by_gate $eco_clock_offsets] {
    lassign [eco_clock_extremes $eco_clock_offsets $names] lows highs
    set low [tcl::mathfunc::min {*}$lows]
    set high [tcl::mathfunc::max {*}$highs]
    if {$gate ne "root" && $gate ne "" && $high < -20.0 && $low < -$eco_clock_limit + 5.0} {
      eco_clock_delay [[$eco_clock_block findInst $gate] findITerm CLK]
      incr delayed_gates
      incr added
      continue
    }
    foreach name $names {
      lassign [dict get $eco_clock_offsets $name offsets] slow fast
      if {min($slow, $fast) < -$eco_clock_limit + 5.0 && max($slow, $fast) < -20.0} {
        eco_clock_delay [dict get $eco_clock_offsets $name iterm]
        incr delayed_registers
        incr added
      }
    }
  }
  if {!$added} {
    break
  }
}
set eco_clock_offsets [eco_clock_offsets $eco_clock_names]
eco_clock_summary moved $eco_clock_offsets
puts "eco clock: $raised gates up their branch, $delayed_gates gate and $delayed_registers register delay buffers"


# 3. capture clocks of failing setup paths
# Run 30's worst path, u_schedule.slot_pointer[1][0] to stage_record[1][44],
# captured 166.5 ps before it launched, and its ECO rounds stopped at the
# same paths. From the second round on (eco.tcl), a register that captures
# a failing setup path at the slow corner gets delay buffers at its clock
# pin, one at a time, while its paths out keep eco_skew_out_margin of setup
# and its paths in keep eco_skew_hold_margin of hold. A buffer that breaks
# either, or gains nothing, is taken out again. Port registers, SRAMs and
# clock gates are left to the steps above.
set eco_skew_out_margin 10.0
set eco_skew_hold_margin 5.0
set eco_skew_limit 4

proc eco_skew_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc eco_skew_inputs {name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend pins $pin
    }
  }
  return $pins
}

# takes a delay buffer out and joins its load to its input net
proc eco_skew_remove {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc eco_skew_capture {target} {
  set registers [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
        || [$inst findITerm CLK] eq "NULL" || [dict exists $::eco_clock_names $name]} {
      continue
    }
    set slack [get_property $path slack]
    if {![dict exists $registers $name] || $slack < [dict get $registers $name]} {
      dict set registers $name $slack
    }
  }

  set order {}
  dict for {name slack} $registers {
    lappend order [list $name $slack]
  }
  set delayed 0
  set buffers 0
  foreach entry [lsort -real -index 1 $order] {
    set name [lindex $entry 0]
    set clock_pin [[$::eco_clock_block findInst $name] findITerm CLK]
    set inputs [eco_skew_inputs $name]
    set slack_in [eco_skew_slack max -scenes slow -to $inputs]
    set slack_out [eco_skew_slack max -from [get_pins $name/CLK]]
    set hold_in [eco_skew_slack min -to $inputs]
    set start [list $slack_in $slack_out $hold_in]
    set added 0
    while {$slack_in < $target && $added < $::eco_skew_limit} {
      eco_clock_delay $clock_pin
      set buffer [eco_clock_driver [$clock_pin getNet]]
      set next_in [eco_skew_slack max -scenes slow -to $inputs]
      set next_out [eco_skew_slack max -from [get_pins $name/CLK]]
      set next_hold [eco_skew_slack min -to $inputs]
      if {$next_out < $::eco_skew_out_margin || $next_hold < min($::eco_skew_hold_margin, $hold_in)
          || $next_in <= $slack_in} {
        eco_skew_remove $buffer
        break
      }
      incr added
      lassign [list $next_in $next_out $next_hold] slack_in slack_out hold_in
    }
    if {$added} {
      incr delayed
      incr buffers $added
    }
    puts [format "eco skew %-55s %d buffers  in %7.1f to %7.1f  out %7.1f to %7.1f  hold %6.1f to %6.1f ps" \
      $name $added [lindex $start 0] $slack_in [lindex $start 1] $slack_out [lindex $start 2] $hold_in]
  }
  puts "eco skew: [dict size $registers] registers capture failing setup paths,\
    $delayed delayed with $buffers buffers"
}

# for the stage figures after the estimates
proc eco_clock_figures {stage} {
  eco_clock_summary $stage [eco_clock_offsets $::eco_clock_names]
  lassign [eco_clock_slew_count $::eco_clock_block $::eco_clock_slew_limit] over worst
  puts [format "eco clock %-8s leaf nets over %.0f ps of slew at the slow corner: %d, worst %.1f ps" \
    $stage $::eco_clock_slew_limit $over $worst]
}
