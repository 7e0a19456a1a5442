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

# design rules before routing
# Hold repair ends the clock tree stage and can leave a slew miss behind. In
# run 15 a hold buffer on the scan enable drove 40 SE pins at 365 ps against
# the 320 ps limit, and repair after global routing is skipped.
estimate_parasitics -placement
repair_design
detailed_placement
