set target 53.0
set tolerance 1.0

proc fail {text} {
  puts "FAIL utilization  $text"
  exit 1
}

# fillers and decaps are left out, taps and macros count
proc utilization {path} {
  if {![file isfile $path]} {
    fail "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    fail "$path has no core area"
  }
  set used 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  if {$count == 0} {
    fail "$path holds no instance"
  }
  return [list [expr {100.0 * $used / $core_area}] $used $core_area]
}

lassign [utilization $::env(FLOORPLAN_ODB)] start used core_area
set text [format "starting %.1f%% (%.0f of %.0f um2) in %s, target %.0f%% within %.0f point" \
  $start $used $core_area [file tail $::env(FLOORPLAN_ODB)] $target $tolerance]
set missed [expr {abs($start - $target) > $tolerance}]
puts "[expr {$missed ? "MISS" : "PASS"}] utilization  $text"

lassign [utilization $::env(FINAL_ODB)] final final_used
puts [format "final %.1f%% (%.0f um2) in %s" $final $final_used [file tail $::env(FINAL_ODB)]]
exit $missed
