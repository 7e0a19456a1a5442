# both corners from the extracted parasitics
# The stock report reads the SPEF once, which leaves the fast corner's hold
# a few ps off sign-off. It is read again for each corner here.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] clock_report.tcl]
