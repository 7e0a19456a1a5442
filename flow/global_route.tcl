# layer adjustments
# The SRAMs block M1 to M4, so wires that leave the line-buffer channels
# cross the bank on M6 only. The upper layers carry no pin access, so they
# keep less in reserve than the platform's 0.25.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.15

# incremental updates
# With repair after global routing skipped and no power recovery, the stage
# opens and closes an incremental update with nothing changed in between.
# Closed on a route that kept some overflow, the update stops the stage
# (GRT-0116), and with -allow_congestion it drops the route (EST-0005
# follows), so the empty pair is left out.
if {$::env(SKIP_INCREMENTAL_REPAIR) && !$::env(RECOVER_POWER)} {
  rename ::global_route ::modra_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      return
    }
    ::modra_global_route {*}$args
  }
}

# port buffers
# The chains are stitched after the flow has buffered the ports, so most
# scan inputs drive their first flop directly. Each input that meets
# anything but buffers gets a buffer of its own at its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 0.5}]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location [list $x $core_y] \
    -buffer_name port_buffer -net_name port_buffer
  incr added
}
puts "Buffered $added input ports."

# clock leaf slew
# Sign-off allows 60 ps of clock pin slew at the typical corner, which is
# about 90 ps at the slow one. A clock buffer whose sinks see more than
# 80 ps at the slow corner with the platform's clock wire gets a copy, and
# the sinks are split at the median across the longer side of their box.
# Each half goes to the buffer nearer to it, placed at the half's centre.
proc clock_buffer_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf|clkload|delaybuf|wire)} $name] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [get_property [get_pins $name/Y] clocks]]} {
      lappend nets [list $inst $net]
    }
  }
  return $nets
}

proc centre_of {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc split_clock_net {block buffer net} {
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
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]

  set name [$buffer getName]_split
  while {[$block findInst $name] ne "NULL"} {
    append name _1
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set copy_net [odb::dbNet_create $block $name]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach sink $second {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $buffer setLocation {*}[centre_of $first]
  $copy setLocation {*}[centre_of $second]
  $copy setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
set split 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set count 0
  foreach pair [clock_buffer_nets $block] {
    lassign $pair buffer net
    if {[llength [$net getITerms]] > 2 && [worst_sink_slew $net] > 80.0} {
      split_clock_net $block $buffer $net
      incr count
    }
  }
  incr split $count
  if {!$count} {
    break
  }
}
global_connect
puts "Split $split clock nets over 80 ps of slew."

# The SRAM clock pin is 25 fF, and the ICGx5 of commit ba86805 gave it up to
# 72 ps at the typical corner. A gate over the limit gets the strongest ICG.
estimate_parasitics -placement
set strongest [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [worst_sink_slew $net] > 80.0} {
    $inst swapMaster $strongest
    incr resized
  }
}
puts "Resized $resized clock gates over 80 ps of slew."

# hold after the clock changes
# The split and the gates move the clock arrival of their registers by a
# few ps, against a hold margin of 10 ps from the tree stage.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
estimate_parasitics -placement
repair_timing_helper -hold

# design rules before routing
# Hold repair ends the clock tree stage and can leave a slew miss behind. In
# run 15 a hold buffer on the scan enable drove 40 SE pins at 365 ps against
# the 320 ps limit, and repair after global routing is skipped.
estimate_parasitics -placement
repair_design
detailed_placement
