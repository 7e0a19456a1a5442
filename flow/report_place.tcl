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

# failing paths by register group
# Bit indices and the suffixes that synthesis adds are dropped, so that each
# line names an RTL register and its unit, as in u_edge_store.flush_count.
set groups [dict create]
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
  regsub {\[[0-9]+\].*|\$.*|/.*} [get_full_name [get_property $path startpoint]] {} start
  regsub {\[[0-9]+\].*|\$.*|/.*} [get_full_name [get_property $path endpoint]] {} end
  dict lappend groups "$start -> $end" [get_property $path slack]
}
set rows {}
dict for {key slacks} $groups {
  lappend rows [list $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts "failing endpoints by start and end register (count, worst slack in ps)"
foreach row [lrange [lsort -real -index 2 $rows] 0 39] {
  puts [format "  %-72s %6d %8.1f" {*}$row]
}

# congestion estimate
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
