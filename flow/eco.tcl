source $::env(SCRIPTS_DIR)/load.tcl
set from ../$::env(ECO_FROM)
load_design $from/6_final.odb $from/6_final.sdc
source [file join [file dirname [info script]] eco_figures.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# extracted parasitics, read once for each corner
# The source is then set to placement without estimating, so that only the
# nets that repair changes get Steiner estimates and the rest keep the
# extraction.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/$from/6_final.spef
}
est::set_parasitics_src placement
eco_figures before

set cells_before [eco_cells $block]
set nets_before [eco_nets $block]

# The router's callbacks record every net that repair and legalization
# touch, so the incremental update is opened before the first change.
global_route -start_incremental

# design rules at both corners
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper

# setup, then hold with the HB delay cells freed
# On a routed design repair_timing buffers along the router's trees, which
# it rebuilds from the guides and which then miss pins (RSZ-0074). The
# design is reported unrouted to it, so that it buffers along Steiner trees
# and estimates its nets from placement like repair_design.
# Buffer removal is left out, because the router cannot merge two nets
# that have wires but no global route (GRT-0703).
rename design_is_routed eco_design_is_routed
proc design_is_routed {args} {
  return 0
}
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
repair_timing_helper -hold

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

rename design_is_routed {}
rename eco_design_is_routed design_is_routed

# cells added, resized and removed
remove_fillers
set added {}
set resized {}
set locked {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
puts [format "eco cells: %d added, %d resized, %d removed" [llength $added] [llength $resized] $removed]

# nets whose pins changed or moved
set changed [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name pins} [eco_nets $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set changed $name [$block findNet $name]
  }
}
puts "eco nets changed: [dict size $changed]"

# legalize the new and resized cells only
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

foreach net [dict values $changed] {
  est::estimate_parasitic_net [sta::find_net [$net getName]]
}
eco_figures after

# route the changed nets
# Overflow left by the main route is allowed, because the update would
# otherwise take up the wires of untouched nets in the congested areas and
# then stop (GRT-0232).
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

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
