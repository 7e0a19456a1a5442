# clocks
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan_en and test_mode are 0 in functional operation. The flow sets
# MODRA_SCAN_FREE to leave them free, so that shift paths also get hold repair.
if {![info exists ::env(MODRA_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports in_ready]
set_load 10 [get_ports {wr_valid wr_addr wr_data}]
set_load 10 [get_ports -filter "direction == output" {s_axi_* irq scan_out}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set axi_arrival [at_mean_arrival axi_clk]

# west, input stream
set west_inputs [get_ports {in_valid in_data in_bs_v in_bs_h in_qp in_beta_offset in_tc_offset}]
set_input_delay {*}$core_arrival -max 400 $west_inputs
set_input_delay {*}$core_arrival -min 0 $west_inputs
set_output_delay {*}$core_arrival -max 400 [get_ports in_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports in_ready]

# east, write stream
set_input_delay {*}$core_arrival -max 500 [get_ports wr_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports wr_ready]
set_output_delay {*}$core_arrival -max 500 [get_ports {wr_valid wr_addr wr_data}]
set_output_delay {*}$core_arrival -min 0 [get_ports {wr_valid wr_addr wr_data}]

# south, register port and interrupt
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay {*}$axi_arrival -max 900 $axi_inputs
set_input_delay {*}$axi_arrival -min 0 $axi_inputs
set_output_delay {*}$axi_arrival -max 900 $axi_outputs
set_output_delay {*}$axi_arrival -min 0 $axi_outputs

# south, scan
# Chains 0 to 14 shift on core_clk and chain 15 on axi_clk. Nothing samples
# the scan ports in functional operation, so they get a nominal 100 ps that
# keeps every endpoint timed without binding the chain ends near the pins.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_arrival -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_arrival -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi_arrival -max 100 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_arrival -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_arrival -max 100 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_arrival -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_arrival -max 100 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# asynchronous resets
# Each raw reset enters only the first stage of its domain's two-stage
# synchronizer. The bound keeps that wire short, and hold is not checked on it.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
