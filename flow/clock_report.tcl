source /opt/signoff/sdc.tcl

# register arrival by clock and corner
puts "clock      corner  registers  min (ps)  mean (ps)  max (ps)  spread (ps)"
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $registers {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner values} $times {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    puts [format "%-10s %-7s %9d %9.1f %10.1f %9.1f %12.1f" $clock $corner [llength $sorted] \
      [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
}

# sram clocks
proc worst_path_slack {paths} {
  set worst 1e6
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

puts "sram                                            clk slow  clk fast  hold in  hold out  setup in  setup out (ps)"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise]
  set corners [lindex [dict values $arrivals] 0]
  set slacks {}
  foreach {delay scene} {min fast max slow} {
    lappend slacks [worst_path_slack [find_timing_paths -to [get_pins $name/*_in*] \
      -path_delay $delay -scenes $scene -group_path_count 1]]
    lappend slacks [worst_path_slack [find_timing_paths -from [get_pins $name/clk] \
      -path_delay $delay -scenes $scene -group_path_count 1]]
  }
  puts [format "%-46s %9.1f %9.1f %8.1f %9.1f %9.1f %10.1f" $name \
    [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]] {*}$slacks]
}

# clock and repair cells
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clock_delay|axi_clock_delay|core_clk_root|axi_clk_root|hold)} \
      [$inst getName] -> kind]} {
    dict incr kinds $kind
  }
}
dict for {kind count} $kinds {
  puts [format "%-18s %6d" $kind $count]
}

# slack by corner
foreach scene {slow fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [worst_path_slack [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]]
    puts [format "%-5s %-4s worst %8.1f ps  total %10.1f ns  failing endpoints %d" $scene \
      [expr {$delay eq "max" ? "setup" : "hold"}] $worst [expr {$total / 1000.0}] [llength $paths]]
  }
}
report_check_types -max_slew -max_capacitance -violators -scenes slow -max_count 20
