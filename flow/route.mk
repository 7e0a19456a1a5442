# clock tree
export PRE_CTS_TCL = $(MODRA_FLOW)/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(MODRA_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SDC_FILE is unset by the time the tree is built.
export MODRA_SDC_FILE = $(MODRA_ROOT)/constraints/func.sdc

# timing repair, both corners
export HOLD_SLACK_MARGIN = 10
export MODRA_CTS_REPAIR ?= setup hold

# global route
export POST_GLOBAL_ROUTE_TCL = $(MODRA_FLOW)/clock_report.tcl

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(MODRA_FLOW)/fill.tcl

# final
export POST_FINAL_REPORT_TCL = $(MODRA_FLOW)/final_timing.tcl
