# clock tree
# The builder's double spacing on 1,314 clock nets could not be routed over
# the SRAM bank. Global route then took the rule off one net at a time and
# started its iterations again for each, so no rule is applied.
export PRE_CTS_TCL = $(MODRA_FLOW)/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(MODRA_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SDC_FILE is unset by the time the tree is built.
export MODRA_SDC_FILE = $(MODRA_ROOT)/constraints/func.sdc

# timing repair, both corners
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT ?= 100
export MODRA_CTS_REPAIR ?= setup hold

# global route
# The stock repair after global routing updates the route incrementally,
# which stops on a route with overflow left (GRT-0116). The stage's last
# hook can repair and route the block again in rounds, but a route from
# scratch moves the untouched nets too (runs 27 and 28), so the rounds are
# off and timing is repaired in the ECO.
export SKIP_INCREMENTAL_REPAIR ?= 1
# The kit has no antenna rules. Antenna repair on a route that kept some
# overflow also drops the route, and the stage then stops (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL = $(MODRA_FLOW)/global_route.tcl
# Each extra iteration against overflow takes about 8 minutes at this size,
# so after five the detailed router is left to settle what remains.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(MODRA_FLOW)/global_route_repair.tcl
export MODRA_GRT_REPAIR_ROUNDS ?= 0

# detailed route
# The first full pass must end within a working day, so the router stops
# after 15 iterations and whatever violations remain are listed.
export DETAILED_ROUTE_END_ITERATION ?= 15
export PRE_DETAIL_ROUTE_TCL = $(MODRA_FLOW)/fill.tcl

# final
export PRE_FINAL_REPORT_TCL = $(MODRA_FLOW)/net_names.tcl
export POST_FINAL_REPORT_TCL = $(MODRA_FLOW)/final_timing.tcl
