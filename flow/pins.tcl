set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set line_buffer [[ord::get_db] findMaster fakeram7_256x256]
set tile_store [[ord::get_db] findMaster fakeram_256x128]
set sram_width [expr {[$line_buffer getWidth] / double($dbu)}]
set sram_height [expr {[$line_buffer getHeight] / double($dbu)}]
set tile_store_width [expr {[$tile_store getWidth] / double($dbu)}]

set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match in_* $name]} {
    lappend west $name
  } elseif {[string match wr_* $name]} {
    lappend east $name
  } elseif {$name ne "core_clk"} {
    lappend south $name
  }
}

# west, input stream at the band between the bank's rows
set band_bottom [expr {$core_ly + $sram_height}]
set band_top [expr {$core_uy - $sram_height}]
set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top

# east, write stream below the header store
set_io_pin_constraint -pin_names $east -region right:$core_ly-$band_top

# south, under the logic region
set bank_right [expr {$core_lx + 4 * $sram_width + 2 * $::env(LINE_BUFFER_CHANNEL) + $tile_store_width}]
set logic_centre [expr {($bank_right + $core_ux) / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $logic_centre 0] -pin_size {0.048 0.6} \
  -force_to_die_boundary
set_io_pin_constraint -pin_names $south -region bottom:$bank_right-$core_ux

place_pins -hor_layers {M4 M6} -ver_layers M5
