set block [ord::get_db_block]

# a line-buffer SRAM of column 1 turned to face west
foreach inst [$block getInsts] {
  if {[string match *line_buffer* [$inst getName]] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# in_valid moved to the north edge
set bterm [$block findBTerm in_valid]
set layer [[$block getTech] findLayer M5]
set die [$block getDieArea]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 100}] 100024 [$die yMax]
$pin setPlacementStatus PLACED

# chain 3 cut after its first flop
set chains [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $chains line] >= 0} {
  lassign [split $line] chain position name
  if {$chain == 3 && $position == 1} {
    [[$block findInst $name] findITerm SI] disconnect
  }
}
close $chains
