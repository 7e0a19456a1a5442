# layer adjustments
# The SRAMs block M1 to M4, so wires that leave the line-buffer channels
# cross the bank on M6 only. The upper layers carry no pin access, so they
# keep less in reserve than the platform's 0.25.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.15

# congestion left after the first route
# The stage closes each incremental update without -allow_congestion, so
# overflow that the first route accepted would stop the stage there. The
# detailed router settles what remains.
rename ::global_route ::modra_global_route
proc ::global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  ::modra_global_route {*}$args
}
