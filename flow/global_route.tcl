# layer adjustments
# The SRAMs block M1 to M4, so wires that leave the line-buffer channels
# cross the bank on M6 only. The upper layers carry no pin access, so they
# keep less in reserve than the platform's 0.25.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.15

# clock wire estimate
# The tree is built and repaired with M5's resistance (cts.tcl), and the
# platform keeps clock nets on M4 to M7, whose horizontal layer M4 has
# nearly the same. Run 18 estimated them here with the platform's clock
# wire, three times as resistive, and hold repair then worked on a tree
# that was not routed. Holding clock nets to M5 to M7 in run 19 left them
# only M6 to cross the bank, which then overflowed by 1,473.
set_wire_rc -clock -layer M5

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

# design rules before routing
# Hold repair ends the clock tree stage and can leave a slew miss behind.
estimate_parasitics -placement
repair_design
detailed_placement
