source $::env(SCRIPTS_DIR)/load.tcl
set from ../$::env(ECO_FROM)
load_design $from/6_final.odb $from/6_final.sdc
source [file join [file dirname [info script]] eco_figures.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# extracted parasitics, read once for each corner
# The source is then set to placement without estimating, so that repair
# can run. The nets that a repair pass rewires then get Steiner estimates,
# which ran far optimistic on run 19, so each pass is followed by global
# route estimates of these nets, read as SPEF.
set spef $::env(RESULTS_DIR)/$from/6_final.spef
foreach scene {slow fast} {
  read_spef -corner $scene $spef
}
est::set_parasitics_src placement
eco_figures before

set cells_before [eco_cells $block]
set nets_before [eco_nets $block]

# hold misses that repair left
# repair_timing -hold gives up on an endpoint (RSZ-0064) where every cell
# it could add on the path would cost more setup than the path has. Each
# miss is listed with its setup slack and the kind of its start point, and
# one that has the setup slack to spare gets a delay cell at its own pin,
# where it delays no other endpoint.
proc eco_hold_misses {} {
  set misses [dict create]
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
        -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $misses $pin] || $slack < [lindex [dict get $misses $pin] 0]} {
        set start [get_property $path startpoint]
        dict set misses $pin [list $slack [get_full_name $start]]
      }
    }
  }
  return $misses
}

proc eco_start_kind {name} {
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  set cell [get_cells -of_objects [get_pins $name]]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return sram
  }
  return register
}

proc eco_mend_hold_misses {} {
  set hold_delay_cell HB4xp67_ASAP7_75t_R
  for {set round 0} {$round < 3} {incr round} {
    set misses [eco_hold_misses]
    set mended 0
    dict for {pin data} $misses {
      lassign $data slack start
      set kind [eco_start_kind $start]
      if {[llength [get_ports -quiet $pin]]} {
        puts [format "eco hold miss round %d: %-60s hold %6.1f ps  output port  from %s %s" \
          $round $pin $slack $kind $start]
        continue
      }
      set setup [get_property [get_pins $pin] slack_max]
      puts [format "eco hold miss round %d: %-60s hold %6.1f ps  setup %8.1f ps  from %s %s" \
        $round $pin $slack $setup $kind $start]
      if {$setup > 2 * abs($slack) + 20.0} {
        set cell [get_cells -of_objects [get_pins $pin]]
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $pin] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name eco_hold_delay -net_name eco_hold_delay_net
        incr mended
      }
    }
    puts "eco hold misses round $round: [dict size $misses] endpoints, $mended delay cells added"
    if {!$mended} {
      break
    }
  }
}

# setup, then hold with the HB delay cells freed
# On a routed design repair_timing buffers along the router's trees, which
# it rebuilds from the guides and which then miss pins (RSZ-0074). The
# design is reported unrouted to it, so that it buffers along Steiner trees
# and estimates its nets from placement like repair_design.
# Buffer removal is left out, because the router cannot merge two nets
# that have wires but no global route (GRT-0703).
# scan inputs close to hold
# A delay cell at a scan flop's SI pin delays only the shift path into it.
# Run 23's sign-off found 12 SI pins up to 7.9 ps short of hold at the fast
# corner, where the ECO's estimates had read them at or above its 5 ps
# margin, so every SI pin within ECO_SI_HOLD_MARGIN of hold gets one.
proc eco_scan_input_delays {} {
  set margin $::env(ECO_SI_HOLD_MARGIN)
  set pins {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "SI"} {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  foreach name [dict keys $pins] {
    set cell [get_cells -of_objects [get_pins $name]]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_scan_delay -net_name eco_scan_delay_net
  }
  puts "eco scan inputs within $margin ps of hold: [dict size $pins], a delay cell each"
}

proc eco_repair_timing {} {
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed {args} {
    return 0
  }
  set ::env(SKIP_BUFFER_REMOVAL) 1
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
  repair_timing_helper -hold
  eco_scan_input_delays
  eco_mend_hold_misses
  rename ::design_is_routed {}
  rename ::eco_design_is_routed ::design_is_routed
}

# cells added or resized and their nets, and nets whose pins changed,
# against the final stage
proc eco_changes {} {
  global block cells_before nets_before
  set added {}
  set resized {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells_before $name]} {
      lappend added $inst
    } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  set removed 0
  foreach name [dict keys $cells_before] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  puts [format "eco cells: %d added, %d resized, %d removed" [llength $added] [llength $resized] $removed]

  set changed [dict create]
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  set rewired [dict create]
  dict for {name pins} [eco_nets $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set changed $name [$block findNet $name]
      dict set rewired $name [$block findNet $name]
    }
  }
  puts "eco nets changed: [dict size $changed], [dict size $rewired] of them with other pins"
  return [list $changed $rewired]
}

# legalize the new and resized cells only
proc eco_legalize {} {
  global block cells_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# route the changed nets
# Overflow left by the main route is allowed, because the update would
# otherwise take up the wires of untouched nets in the congested areas and
# then stop (GRT-0232).
proc eco_global_route {} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}

# estimates for the nets with other pins
# Only new nets and nets that gained or lost pins are estimated. A net on a
# resized cell keeps its extraction, because its new route follows the same
# guides. estimate_parasitics replaces every annotation and read_spef
# replaces the estimates, so the extraction of the other nets and the
# estimates are merged into one SPEF for each corner. Reading the estimated
# nets alone with read_spef -increment gives wrong timing in this OpenROAD.
# A net that the global route estimate leaves out takes its Steiner
# estimate.
proc eco_estimate {nets} {
  lassign [eco_setup_slack] worst total
  set steiner $::env(RESULTS_DIR)/eco_steiner.spef
  set routed $::env(RESULTS_DIR)/eco_grt.spef
  estimate_parasitics -placement -spef_file $steiner
  estimate_parasitics -global_routing -spef_file $routed

  # the database escapes brackets in names and the SPEF files differ in it
  set names [dict create]
  dict for {name net} $nets {
    dict set names [string map {\\ {}} $name] 1
  }
  foreach scene {slow fast} {
    set merged $::env(RESULTS_DIR)/eco_$scene.spef
    eco_write_spef [list [file rootname $routed]_$scene.spef [file rootname $steiner]_$scene.spef] \
      $merged $names
    read_spef -corner $scene $merged
  }
  est::set_parasitics_src placement

  set slow [sta::find_scene slow]
  set bare {}
  dict for {name net} $nets {
    if {[$net getITermCount] + [$net getBTermCount] > 1
        && [[sta::find_net $name] wire_capacitance $slow max] == 0.0} {
      lappend bare $name
    }
  }
  lassign [eco_setup_slack] worst_now total_now
  puts [format "eco estimates: %d nets, %d without wire capacitance, setup slow worst %.1f to %.1f ps" \
    [dict size $nets] [llength $bare] $worst $worst_now]
  if {[llength $bare] > 0.01 * [dict size $nets]} {
    utl::error FLW 964 "[llength $bare] estimated nets have no wire capacitance: [lrange $bare 0 9]"
  }
  if {$worst_now == $worst && $total_now == $total} {
    utl::error FLW 965 "Setup slack did not change with the estimates."
  }
}

# The extraction names its nets through a name map and counts in pF and
# Ohm, the estimate SPEF names them in full and counts in fF and kOhm.
proc eco_spef_units {file} {
  set scale {PF 1e-12 FF 1e-15 OHM 1.0 KOHM 1e3}
  set fh [open $file]
  set c_unit ""
  set r_unit ""
  while {[gets $fh line] >= 0 && ![string match {\*D_NET *} $line]} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set c_unit [expr {$value * [dict get $scale [string toupper $unit]]}]
    } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set r_unit [expr {$value * [dict get $scale [string toupper $unit]]}]
    }
  }
  close $fh
  if {$c_unit eq "" || $r_unit eq ""} {
    utl::error FLW 966 "No capacitance or resistance unit in $file."
  }
  return [list $c_unit $r_unit]
}

# each net from the first estimate that has it
proc eco_write_spef {estimates merged names} {
  global spef
  lassign [eco_spef_units $spef] spef_c spef_r
  set out [open $merged w]

  # extraction of the untouched nets
  set fh [open $spef]
  set indices [dict create]
  set mapping 1
  set copy 1
  set dropped 0
  while {[gets $fh line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set mapping 0
      set net [lindex [split $line " "] 1]
      if {[dict exists $indices $net]} {
        set net [dict get $indices $net]
      }
      set copy [expr {![dict exists $names [string map {\\ {}} $net]]}]
      if {!$copy} {
        incr dropped
      }
    } elseif {$mapping && [regexp {^(\*[0-9]+) (.*)$} $line -> index net]} {
      dict set indices $index $net
    }
    if {$copy} {
      puts $out $line
    } elseif {[string match {\*END*} $line]} {
      set copy 1
    }
  }
  close $fh

  # estimates of the other nets
  set written [dict create]
  set counts {}
  foreach estimate $estimates {
    lassign [eco_spef_units $estimate] c r
    set c_factor [expr {$c / $spef_c}]
    set r_factor [expr {$r / $spef_r}]
    set fh [open $estimate]
    set copy 0
    set section ""
    set count 0
    while {[gets $fh line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set fields [split $line " "]
        set net [string map {\\ {}} [lindex $fields 1]]
        set copy [expr {[dict exists $names $net] && ![dict exists $written $net]}]
        if {$copy} {
          dict set written $net 1
          incr count
          puts $out "\n*D_NET [lindex $fields 1] [expr {[lindex $fields 2] * $c_factor}]"
        }
        continue
      }
      if {!$copy} {
        continue
      }
      switch -glob -- $line {
        {\*CONN*} {set section conn}
        {\*CAP*} {set section cap}
        {\*RES*} {set section res}
        {\*END*} {set section ""; set copy 0}
        default {
          set fields [split [string trim $line] " "]
          if {$section eq "cap" && [llength $fields] >= 3} {
            lset fields end [expr {[lindex $fields end] * $c_factor}]
            set line [join $fields " "]
          } elseif {$section eq "res" && [llength $fields] == 4} {
            lset fields end [expr {[lindex $fields end] * $r_factor}]
            set line [join $fields " "]
          }
        }
      }
      puts $out $line
    }
    close $fh
    lappend counts $count
  }
  close $out
  puts "eco estimates: [file tail $merged] keeps $dropped nets out of the extraction,\
    takes [join $counts " and "] from [join [lmap estimate $estimates {file tail $estimate}] " and "],\
    [expr {[dict size $names] - [dict size $written]}] of [dict size $names] have neither"
}

# rounds
# Each round repairs, legalizes the new and resized cells, routes their
# nets globally and reads global route estimates for the nets with other
# pins. Repair judges Steiner estimates for the nets it makes, which ran
# 87 ps and then 40 ps optimistic in run 22's two rounds, so the rounds go
# on, each on the estimates of the one before, until one gains less than
# ECO_ROUND_GAIN ps of worst setup slack at the slow corner. Repair aims
# SETUP_SLACK_MARGIN above zero (Makefile), the 18.6 ps by which run 23's
# last estimate was above its extraction. From the second round on, the
# registers that still capture failing paths get their clocks delayed
# first where their other paths allow it (eco_clock.tcl, step 3).
# The router's callbacks record every net that repair and legalization
# touch, so each round's incremental update is opened before its first
# change.
#
# Fillers are taken out before the first change. Taken out after the
# repair, as in release 1.0, they all stayed in run 30, which added the
# scan input delay cells, and legalization then failed on 1,227 cells
# (DPL-0036). Why the command left them there was not found.
remove_fillers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set eco_round_gain $::env(ECO_ROUND_GAIN)
set eco_round_limit $::env(ECO_ROUND_LIMIT)
lassign [eco_setup_slack] previous
set changed [dict create]
for {set round 1} {$round <= $eco_round_limit} {incr round} {
  global_route -start_incremental
  if {$round == 1} {
    source [file join [file dirname [info script]] eco_clock.tcl]
    set_dont_use $::env(DONT_USE_CELLS)
    repair_design_helper
  } else {
    eco_skew_capture $::env(SETUP_SLACK_MARGIN)
  }
  eco_repair_timing
  lassign [eco_changes] changed rewired
  eco_legalize
  eco_figures repair$round
  eco_global_route
  eco_estimate $rewired
  eco_figures routed$round
  eco_clock_figures routed$round

  lassign [eco_setup_slack] worst
  puts [format "eco round %d: setup slow worst %.1f to %.1f ps, gain %.1f ps" \
    $round $previous $worst [expr {$worst - $previous}]]
  if {$worst - $previous < $eco_round_gain} {
    break
  }
  set previous $worst
}
eco_figures after
eco_clock_figures after

# The update takes up the wires of the nets it reroutes. A changed net that
# still has wires loses them here, and one left without guides stops the
# stage, since the detailed router would leave it open.
set destroyed 0
set unguided {}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
puts "eco wires destroyed after global route: $destroyed of [dict size $changed] changed nets"
if {[llength $unguided]} {
  utl::error FLW 960 "[llength $unguided] changed nets have no global route guides: [lrange $unguided 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/eco_1_repair.odb
file copy -force $::env(RESULTS_DIR)/$from/6_final.sdc $::env(RESULTS_DIR)/eco_1_repair.sdc
