set corner $::env(CORNER)
set key port_clock_skew/$corner

proc fail {text} {
  puts "FAIL $::key  $text"
  exit 1
}

foreach name {FINAL_ODB SPEF SDC} {
  if {![file isfile $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# libraries of the corner
set stem [dict get {slow SS fast FF} $corner]
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib/asap7sc7p5t_${part}_${vt}_${stem}_nldm_$date
  }
}
read_liberty $lib/fakeram7_256x256.lib
read_liberty $lib/fakeram_256x128.lib

read_db $::env(FINAL_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# latency of a clock pin, midway between its early and late rising arrival,
# or nothing where the clock does not arrive
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
      return ""
    }
  }
  return [expr {($early + $late) / 2.0}]
}

# registers on port paths
set ends {}
foreach pattern {in_* wr_* s_axi_* irq} {
  set inputs [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {![llength $inputs] && ![llength $outputs]} {
    fail "the design has no port $pattern"
  }
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      dict set ends [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      dict set ends [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# macros are left out of the mean and of the port registers
set misses 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  set latencies {}
  set at_ports {}
  set unclocked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set value [latency $pin]
    if {$value eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend latencies $value
    if {[dict exists $ends [get_full_name $cell]]} {
      lappend at_ports [list $value [get_full_name $pin]]
    }
  }
  if {![llength $latencies]} {
    fail "$name reaches no register"
  }
  if {![llength $at_ports]} {
    fail "$name clocks no register on a port path"
  }

  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set worst {0 none}
  set over 0
  foreach entry $at_ports {
    set off [expr {abs([lindex $entry 0] - $mean)}]
    if {$off > [lindex $worst 0]} {
      set worst [list $off [lindex $entry 1] [lindex $entry 0]]
    }
    if {$off > $limit} {
      incr over
    }
  }
  puts [format "%s %s  insertion %.0f ps mean, %.0f to %.0f ps over %d registers, skew %.0f ps" \
    $name $corner $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [llength $latencies] [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
  lassign $worst off pin value
  set text [format "%d port registers, worst %s at %.0f ps, %.0f ps from the mean %.0f ps, %d over the limit of %.0f ps" \
    [llength $at_ports] $pin $value $off $mean $over $limit]
  if {$over} {
    puts "MISS $key/$name  $text"
    incr misses
  } else {
    puts "PASS $key/$name  $text"
  }
  if {[llength $unclocked]} {
    puts "MISS $key/$name/unclocked  [llength $unclocked] registers with no arrival of $name, first [lindex $unclocked 0]"
    incr misses
  }
}
if {$misses} {
  exit 1
}
