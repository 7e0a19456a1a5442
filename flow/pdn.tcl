add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart and the deck wants 45.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grid
# The SRAMs bring VDD and VSS as M4 rails, which the M5 straps pick up.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x128} \
  -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
