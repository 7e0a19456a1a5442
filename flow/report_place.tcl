source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
unset -nocomplain ::env(MODRA_SCAN_FREE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# slow corner, functional mode
report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -scenes slow -max_slew -max_capacitance -violators

# failing endpoints by unit
# The first name of a flattened register is its unit's instance in the top.
set units [dict create]
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [expr {[string first . $pin] < 0 ? "(ports)" : [lindex [split $pin .] 0]}]
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack]
  }
  lassign [dict get $units $unit] count worst
  dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
}
puts "failing endpoints by unit (count, worst slack in ps)"
dict for {unit figures} $units {
  puts [format "  %-24s %6d %8.1f" $unit {*}$figures]
}

# congestion estimate
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
