# Clock pin slew at the typical corner, which the flow does not load, with
# the wire estimate of the database's stage.
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob $lib/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*.lib*] {
  read_liberty $file
}
read_liberty $lib/fakeram7_256x256.lib
read_liberty $lib/fakeram_256x128.lib
read_db $::env(ODB_FILE)
unset -nocomplain ::env(MODRA_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(MODRA_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

set limit 60.0
set pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend pins [get_pins [$inst getName]/clk]
  } elseif {[string match ICG* [$master getName]]} {
    lappend pins [get_pins [$inst getName]/CLK]
  }
}

# pins over the limit, by the cell that drives them
set worst 0.0
set over 0
set drivers [dict create]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    incr over
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set key [get_property [get_cells -of_objects $driver] ref_name]
    dict lappend drivers $key $slew
  }
}
puts [format "clock pin slew at typical: %d pins, %d over %.0f ps, worst %.1f ps" \
  [llength $pins] $over $limit $worst]
dict for {cell slews} $drivers {
  puts [format "  driver %-24s %6d pins over, worst %.1f ps" $cell [llength $slews] [tcl::mathfunc::max {*}$slews]]
}
