source [file join [file dirname [info script]] eco_figures.tcl]

# repair on the global route
# An incremental update on a route that keeps some overflow stops the stage
# (GRT-0116), so a repair here must be followed by a route of the whole
# block from scratch, and that route moves nets that the repair never
# touched. Run 21's single repair read +0.2 ps on its own estimates and
# -102.3 ps on the new route. In run 27 the first round took the total from
# -4.9 to -1.1 ns but the worst path from -64.7 to -83.5 ps, and in run 28
# the second round ended at -172.6 ps, with the latest clock arrival moved
# from 565 to 670 ps by clock nets routed around congestion. Setup and hold
# are therefore repaired in the ECO on extracted parasitics, whose route is
# incremental, and the rounds here are off unless MODRA_GRT_REPAIR_ROUNDS
# asks for them. Each round repairs setup 20 ps beyond zero, and they go on
# while a round gains 10 ps of worst slack or a quarter of the total.
estimate_parasitics -global_routing
eco_figures grt
set ::env(SETUP_SLACK_MARGIN) 20
lassign [eco_setup_slack] previous previous_total
for {set round 1} {$round <= $::env(MODRA_GRT_REPAIR_ROUNDS)} {incr round} {
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design_helper
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
  global_connect

  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  eco_figures repaired$round
  lassign [eco_setup_slack] worst total
  puts [format "global route repair round %d: setup slow worst %.1f to %.1f ps, total %.3f to %.3f ns" \
    $round $previous $worst [expr {$previous_total / 1000.0}] [expr {$total / 1000.0}]]
  if {$worst - $previous < 10.0 && $total - $previous_total < 0.25 * abs($previous_total)} {
    break
  }
  set previous $worst
  set previous_total $total
}

source [file join [file dirname [info script]] clock_report.tcl]
